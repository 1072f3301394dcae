#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : chain list reader for the scan shift bench
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

LOCKUP_NAME = re.compile(r"^scan_lockup_(\d+)_(\d+)$")
LOCKUP_MASTER = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")
SCAN_FLOP_MASTER = re.compile(r"^sky130_fd_sc_hd__s(e)?df[a-z]+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
DEPTH = 64

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

def plain_name(name):
    """Tcl-escaped list name or Verilog escaped name, to one spelling"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chain_list(path, count):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if len(words) < 6 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit():
                raise ChainError(f"{where}: not a chain line")
            index = int(words[1])
            flops = int(words[2])
            names = [plain_name(word) for word in words[3:]]
            if index >= count:
                raise ChainError(f"{where}: chain {index} beyond {count} chains")
            if index in chains:
                raise ChainError(f"{where}: chain {index} listed twice")
            if names[0] != f"scan_in[{index}]" or names[-1] != f"scan_out[{index}]":
                raise ChainError(f"{where}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            cells = names[1:-1]
            lockups = [name for name in cells if LOCKUP_NAME.match(name)]
            if len(cells) - len(lockups) != flops:
                raise ChainError(f"{where}: chain {index} lists {len(cells) - len(lockups)} flops, not {flops}")
            if cells[0] in lockups or cells[-1] in lockups:
                raise ChainError(f"{where}: chain {index} begins or ends on a lockup latch")
            for first, second in zip(cells, cells[1:]):
                if first in lockups and second in lockups:
                    raise ChainError(f"{where}: chain {index} has two lockup latches in a row")
            chains[index] = {"cells": cells, "flops": flops, "lockups": len(lockups)}
    missing = sorted(set(range(count)) - set(chains))
    if missing:
        raise ChainError(f"{path}: no line for chain {', '.join(map(str, missing))}")
    return chains


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(body)}
            name = plain_name(name)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.assigns = defaultdict(list)
        for target, source in ASSIGN.findall(text):
            self.assigns[plain_name(source)].append(plain_name(target))
        if not self.instances:
            raise ChainError(f"{path}: no cell instances read")

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None:
            raise ChainError(f"{name} ({self.master(name)}) has no net on {pin}")
        return net

    def clock_source(self, net):
        """The port behind a clock net and whether it arrives inverted"""
        inversions = 0
        for _ in range(DEPTH):
            if net not in self.drivers:
                return net, inversions % 2 == 1
            name, _pin = self.drivers[net]
            master = self.master(name)
            if BUFFER.match(master):
                net = self.pin(name, "A")
            elif INVERTER.match(master):
                net = self.pin(name, "A")
                inversions += 1
            elif CLOCK_GATE.match(master):
                net = self.pin(name, "CLK")
            else:
                raise ChainError(f"clock net {net} is driven by {name} ({master}), "
                                 f"not a buffer, inverter or clock gate")
        raise ChainError(f"clock net {net} is deeper than {DEPTH} cells")

    def scan_path(self, net):
        """Scan inputs and nets reached from a net through buffers and inverters"""
        reached = []
        nets = set()
        pending = [(net, False, 0)]
        while pending:
            net, inverted, depth = pending.pop()
            if depth > DEPTH:
                raise ChainError(f"scan path at {net} is deeper than {DEPTH} cells")
            nets.add(net)
            for alias in self.assigns.get(net, []):
                pending.append((alias, inverted, depth + 1))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if pin == "SCD" or (pin == "D" and LOCKUP_NAME.match(name)):
                    reached.append((name, inverted))
                elif BUFFER.match(master) and pin == "A":
                    # Antenna repair hangs load-only buffers on long nets
                    if "X" in self.instances[name][1]:
                        pending.append((self.pin(name, "X"), inverted, depth + 1))
                elif INVERTER.match(master) and pin == "A":
                    if "Y" in self.instances[name][1]:
                        pending.append((self.pin(name, "Y"), not inverted, depth + 1))
        return reached, nets


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_coverage(chains, netlist):
    """Every scan flop of the netlist on exactly one chain"""
    listed = {}
    for index, chain in chains.items():
        for name in chain["cells"]:
            if name in listed:
                raise ChainError(f"{name} is listed on chain {listed[name]} and chain {index}")
            listed[name] = index
            if name not in netlist.instances:
                raise ChainError(f"chain {index}: {name} is not in the netlist")
    flops = [name for name, (master, _pins) in netlist.instances.items() if SCAN_FLOP_MASTER.match(master)]
    missing = sorted(name for name in flops if name not in listed)
    if missing:
        raise ChainError(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
    return len(flops)


def check_order(index, cells, netlist):
    """The netlist joins the listed cells in the listed order"""
    previous = f"scan_in[{index}]"
    net = previous
    for name in cells:
        reached, _nets = netlist.scan_path(net)
        if [cell for cell, _inverted in reached] != [name]:
            found = ", ".join(cell for cell, _inverted in reached) or "nothing"
            raise ChainError(f"chain {index}: after {previous} the scan path reaches {found}, not {name}")
        if reached[0][1]:
            raise ChainError(f"chain {index}: the scan path from {previous} to {name} is inverted")
        previous = name
        net = netlist.pin(name, "Q")
    reached, nets = netlist.scan_path(net)
    port = f"scan_out[{index}]"
    if reached or port not in nets:
        found = ", ".join(cell for cell, _inverted in reached) or "no port"
        raise ChainError(f"chain {index}: after {previous} the scan path reaches {found}, not {port}")


def describe(clock):
    port, inverted = clock
    return f"{port}, inverted" if inverted else port


def check_lockups(index, cells, netlist):
    """Each lockup latch is a dlxtn on its launching flop's clock, so it adds no cycle"""
    checked = 0
    for position, name in enumerate(cells):
        master = netlist.master(name)
        if not LOCKUP_NAME.match(name):
            if not SCAN_FLOP_MASTER.match(master):
                raise ChainError(f"chain {index}: {name} is a {master}, not a scan flop")
            continue
        if not LOCKUP_MASTER.match(master):
            raise ChainError(f"chain {index}: lockup {name} is a {master}, not a dlxtn")
        launch = cells[position - 1]
        capture = cells[position + 1]
        latch_clock = netlist.clock_source(netlist.pin(name, "GATE_N"))
        launch_clock = netlist.clock_source(netlist.pin(launch, "CLK"))
        capture_clock = netlist.clock_source(netlist.pin(capture, "CLK"))
        if latch_clock != launch_clock:
            raise ChainError(f"chain {index}: lockup {name} is clocked from {describe(latch_clock)}, "
                             f"its launching flop {launch} from {describe(launch_clock)}")
        if launch_clock[1] or capture_clock[1]:
            raise ChainError(f"chain {index}: an inverted clock at {launch} or {capture}")
        print(f"chain {index}: {name} on {launch_clock[0]}, from {launch} to {capture} on {capture_clock[0]}")
        checked += 1
    return checked


# ------------------------------------------------------------------------------
# Bench include
# ------------------------------------------------------------------------------

def write_include(path, chains, count):
    flops = ", ".join(str(chains[index]["flops"]) for index in range(count))
    lockups = ", ".join(str(chains[index]["lockups"]) for index in range(count))
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int CHAIN_FLOPS [CHAINS] = '{{{flops}}};\n")
        handle.write(f"localparam int CHAIN_LOCKUPS [CHAINS] = '{{{lockups}}};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(chain['flops'] for chain in chains.values())};\n")


def main():
    parser = argparse.ArgumentParser(description="Check the scan chain list and write the bench's chain lengths.")
    parser.add_argument("--list", required=True, help="chain list written at placement")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    # The lengths are written before the netlist is read, so that the bench
    # still runs and reports a chain that the netlist does not join as listed.
    try:
        chains = read_chain_list(arguments.list, arguments.chains)
        write_include(arguments.output, chains, arguments.chains)
        for index in range(arguments.chains):
            print(f"chain {index}: {chains[index]['flops']} flops, {chains[index]['lockups']} lockup latches")
        netlist = Netlist(arguments.netlist)
        flops = check_coverage(chains, netlist)
        lockups = 0
        for index, chain in sorted(chains.items()):
            check_order(index, chain["cells"], netlist)
            lockups += check_lockups(index, chain["cells"], netlist)
    except (ChainError, OSError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    print(f"scan chains: {flops} scan flops listed once each and joined in the listed order, "
          f"{lockups} lockup latches on their launching clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
