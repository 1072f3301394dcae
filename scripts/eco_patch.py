#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from the old to the new netlist
# ============================================================================
"""Finds the registers whose next state differs between a routed netlist and
a resynthesized one, and derives the smallest patch that turns the first into
the second, tapping nets of the routed netlist found by their function.

Every net of both netlists is simulated on the same random register, macro and
port values. Registers and macros are matched by instance name, since
synthesis keeps register names. A net of the new netlist whose values equal
those of a routed net (or its complement) is tapped there; other nets are
built from the new netlist's gates, or from two routed nets where an AND or OR
of them gives the same values. The patch is written as a Verilog module whose
inputs are the tapped nets, for mapping onto the spare cell types, and as a
JSON description of its taps and register connections.
"""

import argparse
import fnmatch
import json
import re
import sys
import zlib

import numpy as np

CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "GCLK"}
SCAN_PINS = {"SCD", "SCE", "DE"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in open(path, errors="replace"):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"inputs": [], "outputs": {}, "seq": False, "buses": {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and pin is None:
                    pin = {"name": match.group(2), "dir": None, "func": None, "kind": match.group(1), "max_cap": None}
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', text):
                    cell["seq"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin["dir"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin["func"] = match.group(1)
                    match = re.match(r'max_capacitance\s*:\s*([\d.eE+-]+)', text)
                    if match:
                        pin["max_cap"] = float(match.group(1))
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["dir"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["dir"] == "output":
                    cell["outputs"][pin["name"]] = pin["func"]
                    cell.setdefault("max_cap", {})[pin["name"]] = pin.get("max_cap")
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1'b0\b|\b0\b", "ZERO", text)
    text = re.sub(r"\b1'b1\b|\b1\b", "ONE", text)
    return compile(text, function, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",\s*", expression[1:-1].strip()) if part.strip()]
        return [net_name(part) for part in parts]
    return [net_name(expression)] if expression else []


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [net_name(name) for name in match.group(4).split(",")]
                if keyword == "wire":
                    continue
                for name in names:
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:80]}")
            master, instance, pins_text = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text, re.S):
                pins[pin_match.group(1)] = split_concat(pin_match.group(2))
            self.instances[instance] = (master, pins)
        self.cells = cells
        self.driver = {}
        self.sinks = {}
        for instance, (master, pins) in self.instances.items():
            outputs = self.output_pins(master, pins)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (instance, pin, len(nets) - 1 - index)
                    else:
                        self.sinks.setdefault(net, []).append((instance, pin, len(nets) - 1 - index))

    def output_pins(self, master, pins):
        if master in self.cells:
            return set(self.cells[master]["outputs"])
        return {pin for pin in pins if pin.startswith("dout")}

    def is_source(self, instance):
        master = self.instances[instance][0]
        return master not in self.cells or self.cells[master]["seq"]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Simulator:
    def __init__(self, netlist, words, seed, held, forced=None):
        self.forced = forced or {}
        self.netlist = netlist
        self.words = words
        self.seed = seed
        self.held = held
        self.values = {}
        self.zero = np.zeros(words, dtype=np.uint64)
        self.one = ~self.zero
        self.compiled = {}

    def free(self, key):
        rng = np.random.default_rng([self.seed, zlib.crc32(key.encode())])
        return rng.integers(0, 2**64 - 1, self.words, dtype=np.uint64, endpoint=True)

    def source_key(self, net):
        netlist = self.netlist
        if net in netlist.driver:
            instance, pin, bit = netlist.driver[net]
            pins = netlist.instances[instance][1]
            suffix = f"[{bit}]" if len(pins[pin]) > 1 else ""
            return f"{instance}/{pin}{suffix}"
        return net

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = self.zero
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.one
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.is_source(driver[0]):
                key = self.source_key(current)
                if driver is None and current in self.held:
                    self.values[current] = self.one if self.held[current] else self.zero
                elif key in self.forced:
                    self.values[current] = self.one if self.forced[key] else self.zero
                else:
                    self.values[current] = self.free(self.source_key(current))
                stack.pop()
                continue
            instance, pin, _ = driver
            master, pins = self.netlist.instances[instance]
            missing = [nets[0] for name, nets in pins.items()
                       if name in self.netlist.cells[master]["inputs"] and nets and nets[0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(master, pin, pins)
            stack.pop()
        return self.values[net]

    def evaluate(self, master, pin, pins):
        key = (master, pin)
        if key not in self.compiled:
            function = self.netlist.cells[master]["outputs"][pin]
            if function is None:
                raise SystemExit(f"{master}/{pin} has no function")
            self.compiled[key] = python_expression(function)
        scope = {"ZERO": self.zero, "ONE": self.one}
        for name in self.netlist.cells[master]["inputs"]:
            nets = pins.get(name)
            scope[name] = self.values[nets[0]] if nets else self.zero
        return np.asarray(eval(self.compiled[key], {}, scope), dtype=np.uint64)


def weak(netlist, net, limit):
    """A net whose driver may take less load than the limit (pF), which a
    tap's extra wire could overload."""
    driver = netlist.driver.get(net)
    if driver is None:
        return False
    master = netlist.instances[driver[0]][0]
    if master not in netlist.cells:
        return False
    cap = netlist.cells[master].get("max_cap", {}).get(driver[1])
    return cap is not None and cap < limit


def ones(values):
    return int(sum(bin(int(word)).count("1") for word in values))


def signature(values):
    return values.tobytes()


# ----------------------------------------------------------------------------
# Patch derivation
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, old_sim, new_sim, old_index, minimum):
        self.old = old
        self.new = new
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.old_index = old_index
        self.minimum = minimum
        self.nodes = []
        self.built = {}
        self.taps = {}
        self.new_registers = set()

    def node(self, kind, **fields):
        self.nodes.append(dict(kind=kind, **fields))
        return len(self.nodes) - 1

    def tap(self, old_net, invert=False):
        key = (old_net, invert)
        if key not in self.taps:
            self.taps[key] = self.node("tap", net=old_net, invert=invert)
        return self.taps[key]

    def old_register_net(self, key):
        instance, pin = key.rsplit("/", 1)
        if instance not in self.old.instances:
            return None
        nets = self.old.instances[instance][1].get(pin)
        return nets[0] if nets else None

    def build(self, net):
        if net in self.built:
            return self.built[net]
        values = self.new_sim.value(net)
        driver = self.new.driver.get(net)
        result = None
        if driver is None or self.new.is_source(driver[0]):
            key = self.new_sim.source_key(net)
            if driver is not None and driver[0] not in self.old.instances:
                self.new_registers.add(driver[0])
                result = self.node("register", instance=driver[0], pin=driver[1])
            elif driver is not None:
                old_net = self.old_register_net(key)
                if old_net is None:
                    raise SystemExit(f"{key}: no such pin in the routed netlist")
                result = self.tap(old_net)
            else:
                result = self.tap(net)
        if result is None:
            count = ones(values)
            total = values.size * 64
            if self.minimum <= count <= total - self.minimum:
                for invert, key in ((False, signature(values)), (True, signature(~values))):
                    if key in self.old_index:
                        result = self.tap(self.old_index[key][0], invert)
                        break
        if result is None:
            result = self.resubstitute(net, values)
        if result is None:
            instance, pin, _ = driver
            master, pins = self.new.instances[instance]
            inputs = {}
            for name in self.new.cells[master]["inputs"]:
                nets = pins.get(name)
                inputs[name] = self.build(nets[0]) if nets else None
            result = self.node("gate", master=master, pin=pin,
                               function=self.new.cells[master]["outputs"][pin], inputs=inputs)
        self.built[net] = result
        return result

    def divisors(self, net):
        """Routed nets next to the registers in the new net's support."""
        support = set()
        stack = [net]
        seen = set()
        while stack and len(seen) < 20000:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.new.driver.get(current)
            if driver is None:
                continue
            if self.new.is_source(driver[0]):
                support.add(driver[0])
                continue
            master, pins = self.new.instances[driver[0]]
            for name in self.new.cells[master]["inputs"]:
                if pins.get(name):
                    stack.append(pins[name][0])
        result = []
        for instance in sorted(support):
            if instance not in self.old.instances:
                continue
            master, pins = self.old.instances[instance]
            for pin, nets in pins.items():
                if pin in CLOCK_PINS or pin in SCAN_PINS or not nets:
                    continue
                result.append(nets[0])
        for (old_net, invert) in self.taps:
            result.append(old_net)
        return sorted(set(result))

    def resubstitute(self, net, target):
        divisors = []
        for old_net in self.divisors(net):
            if weak(self.old, old_net, self.min_drive):
                continue
            values = self.old_sim.value(old_net)
            divisors.append((old_net, False, values))
            divisors.append((old_net, True, ~values))
        # AND of two: both must cover the target
        covers = [item for item in divisors if not np.any(target & ~item[2])]
        for first in range(len(covers)):
            for second in range(first + 1, len(covers)):
                if covers[first][0] == covers[second][0]:
                    continue
                if np.array_equal(covers[first][2] & covers[second][2], target):
                    return self.node("and", inputs=[self.tap(covers[first][0], covers[first][1]),
                                                    self.tap(covers[second][0], covers[second][1])])
        # OR of two: both must lie inside the target
        inside = [item for item in divisors if not np.any(item[2] & ~target)]
        for first in range(len(inside)):
            for second in range(first + 1, len(inside)):
                if inside[first][0] == inside[second][0]:
                    continue
                if np.array_equal(inside[first][2] | inside[second][2], target):
                    return self.node("or", inputs=[self.tap(inside[first][0], inside[first][1]),
                                                   self.tap(inside[second][0], inside[second][1])])
        return None

    def cone_nets(self, net, limit=400):
        nets = []
        stack = [net]
        seen = set()
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            driver = self.new.driver.get(current)
            if driver is None or self.new.is_source(driver[0]):
                continue
            master, pins = self.new.instances[driver[0]]
            for name in self.new.cells[master]["inputs"]:
                if pins.get(name):
                    stack.append(pins[name][0])
        return nets

    def cost(self, net):
        saved = (len(self.nodes), dict(self.built), dict(self.taps), set(self.new_registers))
        self.build(net)
        count = sum(1 for item in self.nodes[saved[0]:] if item["kind"] in ("gate", "and", "or"))
        del self.nodes[saved[0]:]
        self.built, self.taps, self.new_registers = saved[1], saved[2], saved[3]
        return count

    def support(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.new.driver.get(current)
            if driver is None:
                continue
            if self.new.is_source(driver[0]):
                found.add(driver[0])
                continue
            master, pins = self.new.instances[driver[0]]
            for name in self.new.cells[master]["inputs"]:
                if pins.get(name):
                    stack.append(pins[name][0])
        return found

    def interval(self, lower, upper, divisors):
        """A node whose values lie between lower and upper, from the divisors."""
        if not np.any(~upper):
            return self.node("const", value=1)
        fitting = [item for item in divisors if not np.any(lower & ~item[2])]
        for item in fitting:
            if not np.any(item[2] & ~upper):
                return self.tap(item[0], item[1])
        for first in range(len(fitting)):
            for second in range(first + 1, len(fitting)):
                if not np.any(fitting[first][2] & fitting[second][2] & ~upper):
                    return self.node("and", inputs=[self.tap(fitting[first][0], fitting[first][1]),
                                                    self.tap(fitting[second][0], fitting[second][1])])
        return None

    def build_cofactors(self, new_net, old_net):
        """The old input ORed with terms of the new registers, each gated by
        routed nets: D = D_old | (R1 & C1) | (R2 & C2) | (R1 & R2 & C12)."""
        registers = sorted(instance for instance in self.support(new_net) if instance not in self.old.instances)
        if not registers or len(registers) > 3:
            return None
        before = self.old_sim.value(old_net)
        divisors = []
        names = set(self.old_cone(old_net, 600))
        for net in self.cone_nets(new_net, 600):
            values = self.new_sim.value(net)
            for key in (signature(values), signature(~values)):
                if key in self.old_index:
                    names.add(self.old_index[key][0])
        for old_name, _ in self.taps:
            names.add(old_name)
        for name in sorted(names):
            if weak(self.old, name, self.min_drive):
                continue
            values = self.old_sim.value(name)
            if not np.any(values) or not np.any(~values):
                continue
            divisors.append((name, False, values))
            divisors.append((name, True, ~values))
        subsets = []
        for size in range(1, len(registers) + 1):
            for mask in range(1, 1 << len(registers)):
                chosen = [registers[index] for index in range(len(registers)) if mask >> index & 1]
                if len(chosen) == size:
                    subsets.append(chosen)
        forced_zero = {f"{instance}/Q": 0 for instance in registers}
        empty = Simulator(self.new, self.new_sim.words, self.new_sim.seed, self.new_sim.held, forced_zero).value(new_net)
        if not np.array_equal(empty, before):
            return None
        chosen_terms = {}
        result = self.tap(old_net)
        for subset in subsets:
            forced = dict(forced_zero)
            for instance in subset:
                forced[f"{instance}/Q"] = 1
            upper = Simulator(self.new, self.new_sim.words, self.new_sim.seed, self.new_sim.held, forced).value(new_net)
            covered = before.copy()
            for other, values in chosen_terms.items():
                if set(other) < set(subset):
                    covered |= values
            if np.any(covered & ~upper):
                return None
            lower = upper & ~covered
            if not np.any(lower):
                chosen_terms[tuple(subset)] = np.zeros_like(lower)
                continue
            gate = self.interval(lower, upper, divisors)
            if gate is None:
                return None
            item = self.nodes[gate]
            if item["kind"] == "const":
                values = np.full_like(lower, np.uint64(2**64 - 1))
            elif item["kind"] == "tap":
                values = self.old_sim.value(item["net"])
                values = ~values if item["invert"] else values
            else:
                values = np.full_like(lower, np.uint64(2**64 - 1))
                for source in item["inputs"]:
                    tap_item = self.nodes[source]
                    tap_values = self.old_sim.value(tap_item["net"])
                    values &= ~tap_values if tap_item["invert"] else tap_values
            chosen_terms[tuple(subset)] = values
            term = gate if item["kind"] != "const" else None
            for instance in subset:
                register = self.build(self.new.instances[instance][1]["Q"][0])
                term = register if term is None else self.node("and", inputs=[term, register])
            result = self.node("or", inputs=[result, term])
        return result

    def build_changed(self, new_net, old_net):
        """A changed register input: old value combined with a new term."""
        if old_net is not None:
            start = len(self.nodes)
            saved = (dict(self.built), dict(self.taps), set(self.new_registers))
            result = self.build_cofactors(new_net, old_net)
            if result is not None:
                return result
            del self.nodes[start:]
            self.built, self.taps, self.new_registers = saved
        target = self.new_sim.value(new_net)
        full = self.cost(new_net)
        best = None
        if old_net is not None:
            before = self.old_sim.value(old_net)
            added = target & ~before
            removed = before & ~target
            for candidate in self.cone_nets(new_net):
                if candidate == new_net:
                    continue
                values = self.new_sim.value(candidate)
                if not np.any(removed) and not np.any(added & ~values) and not np.any(values & ~target):
                    kind = "or"
                elif not np.any(added) and not np.any(target & ~values) and not np.any(before & values & ~target):
                    kind = "and"
                else:
                    continue
                cost = self.cost(candidate) + 1
                if best is None or cost < best[0]:
                    best = (cost, kind, candidate)
        # A new term gated by a net of the old input's cone
        if old_net is not None and not np.any(removed) and (best is None or best[0] > 3):
            gates = []
            for candidate in self.old_cone(old_net):
                if weak(self.old, candidate, self.min_drive):
                    continue
                values = self.old_sim.value(candidate)
                for invert, gate in ((False, values), (True, ~values)):
                    if not np.any(added & ~gate):
                        gates.append((candidate, invert, gate))
            for candidate in self.cone_nets(new_net):
                if candidate == new_net:
                    continue
                values = self.new_sim.value(candidate)
                if np.any(added & ~values):
                    continue
                for gate_net, invert, gate in gates:
                    if np.any(values & gate & ~target):
                        continue
                    cost = self.cost(candidate) + 2
                    if best is None or cost < best[0]:
                        best = (cost, "gated", candidate, gate_net, invert)
                    break
        if best is not None and best[0] < full:
            term = self.build(best[2])
            if best[1] == "gated":
                term = self.node("and", inputs=[term, self.tap(best[3], best[4])])
                return self.node("or", inputs=[self.tap(old_net), term])
            return self.node(best[1], inputs=[self.tap(old_net), term])
        return self.build(new_net)

    def old_cone(self, net, limit=300):
        nets = []
        stack = [net]
        seen = set()
        while stack and len(seen) < limit:
            current = stack.pop(0)
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            driver = self.old.driver.get(current)
            if driver is None or self.old.is_source(driver[0]):
                continue
            master, pins = self.old.instances[driver[0]]
            for name in self.old.cells[master]["inputs"]:
                if pins.get(name):
                    stack.append(pins[name][0])
        return nets[1:]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cell functions")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both netlists")
    parser.add_argument("--ignore", action="append", default=[], help="output ports that the layout rewired (scan)")
    parser.add_argument("--words", type=int, default=4096, help="64-bit words of random values per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-drive", type=float, default=0.05,
                        help="pF: nets whose driver takes less load are not tapped")
    parser.add_argument("--minimum", type=int, default=8, help="fewest ones or zeros of a tapped net")
    parser.add_argument("--json", required=True, help="patch description")
    parser.add_argument("--verilog", required=True, help="patch as a module for mapping")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    old_sim = Simulator(old, args.words, args.seed, held)
    new_sim = Simulator(new, args.words, args.seed, held)

    # Every routed net, indexed by its values
    old_index = {}
    for net in sorted(set(old.driver) | set(old.inputs)):
        driver = old.driver.get(net)
        if driver is not None and old.instances[driver[0]][0].startswith("sky130_fd_sc_hd__conb"):
            continue
        if weak(old, net, args.min_drive):
            continue
        values = old_sim.value(net)
        if not np.any(values) or not np.any(~values):
            continue
        old_index.setdefault(signature(values), []).append(net)

    # Registers and macro inputs whose next state or value differs
    changed = []
    compared = 0
    for instance, (master, pins) in sorted(new.instances.items()):
        sequential = new.is_source(instance)
        if not sequential:
            continue
        outputs = new.output_pins(master, pins)
        for pin, nets in sorted(pins.items()):
            if pin in outputs or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            for bit, net in enumerate(nets):
                old_net = None
                if instance in old.instances:
                    old_nets = old.instances[instance][1].get(pin)
                    if old_nets:
                        old_net = old_nets[bit]
                compared += 1
                new_values = new_sim.value(net)
                if old_net is not None and np.array_equal(new_values, old_sim.value(old_net)):
                    continue
                changed.append((instance, master, pin, bit, net, old_net))
    outputs_changed = [port for port in new.outputs
                       if port in old.outputs and not any(fnmatch.fnmatch(port, pattern) for pattern in args.ignore)
                       and not np.array_equal(new_sim.value(port), old_sim.value(port))]
    if outputs_changed:
        raise SystemExit(f"outputs changed, which a register patch cannot give: {outputs_changed[:10]}")

    patch = Patch(old, new, old_sim, new_sim, old_index, args.minimum)
    patch.min_drive = args.min_drive
    results = []
    for instance, master, pin, bit, net, old_net in changed:
        if old_net is None:
            top = patch.build(net)
        else:
            top = patch.build_changed(net, old_net)
        results.append({"instance": instance, "master": master, "pin": pin, "new": instance not in old.instances,
                        "old_net": old_net, "node": top})

    # Check: the patch gives the new values on every changed input
    values = {}
    for index, item in enumerate(patch.nodes):
        if item["kind"] == "tap":
            value = old_sim.value(item["net"])
            values[index] = ~value if item["invert"] else value
        elif item["kind"] == "register":
            values[index] = new_sim.value(new.instances[item["instance"]][1][item["pin"]][0])
        elif item["kind"] == "const":
            values[index] = old_sim.one if item["value"] else old_sim.zero
        elif item["kind"] == "and":
            values[index] = values[item["inputs"][0]] & values[item["inputs"][1]]
        elif item["kind"] == "or":
            values[index] = values[item["inputs"][0]] | values[item["inputs"][1]]
        else:
            scope = {"ZERO": old_sim.zero, "ONE": old_sim.one}
            for name, source in item["inputs"].items():
                scope[name] = values[source] if source is not None else old_sim.zero
            values[index] = np.asarray(eval(python_expression(item["function"]), {}, scope), dtype=np.uint64)
    for result, change in zip(results, changed):
        if not np.array_equal(values[result["node"]], new_sim.value(change[4])):
            raise SystemExit(f"patch output for {result['instance']}/{result['pin']} differs from the new netlist")

    # Routed nets of the same values as each tap (buffered copies), and the
    # clock nets of routed registers on the new registers' clock
    equivalents = {}
    for (net, invert) in patch.taps:
        values = old_sim.value(net)
        equivalents[net] = sorted(set(old_index.get(signature(values), [])) | {net})
    clocks = {}
    for instance in sorted(patch.new_registers):
        master, pins = new.instances[instance]
        clock_pin = next(pin for pin in pins if pin in CLOCK_PINS)
        clock_net = pins[clock_pin][0]
        leaves = set()
        for sink_instance, sink_pin, _ in new.sinks.get(clock_net, []):
            if sink_pin in CLOCK_PINS and sink_instance in old.instances:
                old_pins = old.instances[sink_instance][1]
                if old_pins.get(sink_pin):
                    leaves.add(old_pins[sink_pin][0])
        clocks[instance] = {"pin": clock_pin, "master": master, "leaves": sorted(leaves)}
    patch.equivalents = equivalents
    patch.clocks = clocks
    write_patch(patch, results, args)
    gates = sum(1 for item in patch.nodes if item["kind"] in ("gate", "and", "or"))
    print(f"registers compared {compared}, changed inputs {len(changed)}, new registers {len(patch.new_registers)}")
    for result in results:
        print(f"  {result['instance']}/{result['pin']}: {'new' if result['new'] else 'changed'}")
    print(f"patch nodes {gates}, taps {len(patch.taps)}")
    for (net, invert) in sorted(patch.taps):
        print(f"  tap {'~' if invert else ''}{net}")


def verilog_name(text):
    return "\\" + text + " " if re.search(r"[^\w]", text) else text


def write_patch(patch, results, args):
    ports = {}
    lines = []
    wires = []
    for index, item in enumerate(patch.nodes):
        name = f"n{index}"
        if item["kind"] == "tap":
            port = f"tap{len(ports)}"
            ports[port] = item["net"]
            item["port"] = port
            wires.append(f"  assign {name} = {'~' if item['invert'] else ''}{port};")
        elif item["kind"] == "register":
            port = f"reg{len(ports)}"
            ports[port] = f"{item['instance']}/{item['pin']}"
            item["port"] = port
            wires.append(f"  assign {name} = {port};")
        elif item["kind"] == "const":
            wires.append(f"  assign {name} = 1'b{item['value']};")
        elif item["kind"] in ("and", "or"):
            operator = "&" if item["kind"] == "and" else "|"
            wires.append(f"  assign {name} = n{item['inputs'][0]} {operator} n{item['inputs'][1]};")
        else:
            expression = item["function"].replace("!", "~").replace("*", "&").replace("+", "|")
            for pin_name, source in sorted(item["inputs"].items(), key=lambda entry: -len(entry[0])):
                expression = re.sub(rf"\b{pin_name}\b", f"n{source}" if source is not None else "1'b0", expression)
            wires.append(f"  assign {name} = {expression};")
    outputs = []
    for number, result in enumerate(results):
        item = patch.nodes[result["node"]]
        if item["kind"] == "tap" and not item["invert"]:
            result["direct"] = item["net"]
            continue
        if item["kind"] == "register":
            result["direct"] = f"{item['instance']}/{item['pin']}"
            continue
        port = f"out{number}"
        result["port"] = port
        outputs.append(port)
        wires.append(f"  assign {port} = n{result['node']};")
    with open(args.verilog, "w") as handle:
        handle.write("// Generated by scripts/eco_patch.py: the functional patch before mapping\n")
        handle.write(f"module eco_patch ({', '.join(list(ports) + outputs)});\n")
        for port in ports:
            handle.write(f"  input {port};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for index in range(len(patch.nodes)):
            handle.write(f"  wire n{index};\n")
        handle.write("\n".join(wires) + "\nendmodule\n")
    with open(args.json, "w") as handle:
        json.dump({"inputs": ports, "outputs": results, "new_registers": sorted(patch.new_registers),
                   "equivalents": patch.equivalents, "clocks": patch.clocks}, handle, indent=1)


if __name__ == "__main__":
    main()
