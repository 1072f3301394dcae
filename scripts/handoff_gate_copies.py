# ==============================================================================
# handoff_gate_copies.py : merge the clock gate copies of a routed netlist
# ==============================================================================

# The tree stage copies each register clock gate once for every cluster of
# its registers (flow/springsnail_upt/gates.tcl). A copy is the same cell as
# its gate, on the same clock, enable and test enable, reached through
# buffers, inverter pairs and delay cells only, so it gives the same gated
# clock. The equivalence proof against the RTL cannot pair the copies' latches
# with any register of the synthesis stages, so this script checks each copy
# against its gate and writes a netlist in which the gate drives the copy's
# loads, for the proof to take instead of the routed one.

import argparse
import re
import sys

COPY = re.compile(r"^(?P<gate>.+)\.u_cell_copy(?P<index>\d+)$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|dlyclkbuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
GATE_PINS = ("CLK", "GATE", "SCE")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


class Fault(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    start = text.find("module ")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        raise Fault(f"{path}: no module")
    body = text[start:end]
    instances = {}
    aliases = {}
    spans = []
    position = start
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match:
            master, name, pins = match.groups()
            connections = {pin: net for pin, net in PIN.findall(pins)}
            if not connections:
                raise Fault(f"{path}: instance {name} has no pin read")
            instances[bare(name)] = {"master": master, "pins": connections,
                                     "span": (position, position + len(statement) + 1)}
        else:
            match = ASSIGN.match(statement)
            if match:
                aliases[bare(match.group(1))] = bare(match.group(2))
        position += len(statement) + 1
    if not instances:
        raise Fault(f"{path}: no instance read")
    return text, instances, aliases


# A net's driver through buffers and inverters, with the number of inversions
def source_of(net, drivers, aliases):
    net = bare(net)
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise Fault(f"net {net}: a loop of buffers")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return net, inverted % 2
        source, flip = drivers[net]
        net = source
        inverted += flip


def merge(path, out_path):
    text, instances, aliases = read_netlist(path)
    drivers = {}
    for name, inst in instances.items():
        master = inst["master"]
        pins = inst["pins"]
        # A buffer whose output is left open drives nothing
        if BUFFER.match(master) and pins.get("X"):
            drivers[bare(pins["X"])] = (bare(pins["A"]), 0)
        elif INVERTER.match(master) and pins.get("Y"):
            drivers[bare(pins["Y"])] = (bare(pins["A"]), 1)

    renames = {}
    removed = []
    for name, inst in sorted(instances.items()):
        match = COPY.match(name)
        if not match:
            continue
        gate_name = match.group("gate") + ".u_cell"
        gate = instances.get(gate_name)
        if gate is None:
            raise Fault(f"{name}: no gate {gate_name}")
        # Repair may size a copy; every size of a cell has the same function
        if re.sub(r"_\d+$", "", inst["master"]) != re.sub(r"_\d+$", "", gate["master"]):
            raise Fault(f"{name}: {inst['master']}, its gate is {gate['master']}")
        for pin in GATE_PINS:
            if pin not in inst["pins"] or pin not in gate["pins"]:
                raise Fault(f"{name}: pin {pin} unconnected on the copy or its gate")
            copy_source = source_of(inst["pins"][pin], drivers, aliases)
            gate_source = source_of(gate["pins"][pin], drivers, aliases)
            if copy_source != gate_source:
                raise Fault(f"{name}: {pin} comes from {copy_source[0]} ({'inverted' if copy_source[1] else 'direct'}),"
                            f" its gate's from {gate_source[0]} ({'inverted' if gate_source[1] else 'direct'})")
        renames[bare(inst["pins"]["GCLK"])] = bare(gate["pins"]["GCLK"])
        removed.append(name)

    if not removed:
        raise Fault(f"{path}: no clock gate copy found")

    # Drop the copies and give their loads the gate's net
    spans = sorted(instances[name]["span"] for name in removed)
    pieces = []
    last = 0
    for begin, end in spans:
        pieces.append(text[last:begin])
        last = end
    pieces.append(text[last:])
    merged = "".join(pieces)

    def rename(match):
        pin, net = match.group(1), match.group(2)
        target = renames.get(bare(net))
        if target is None:
            return match.group(0)
        written = "\\" + target + " " if not re.fullmatch(r"[A-Za-z_][\w]*", target) else target
        return f".{pin}({written})"

    merged = PIN.sub(rename, merged)
    with open(out_path, "w") as handle:
        handle.write(merged)
    return len(removed), len(set(renames.values()))


def main():
    parser = argparse.ArgumentParser(description="merge clock gate copies into their gates")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        copies, gates = merge(args.netlist, args.out)
    except (Fault, OSError, KeyError) as error:
        print(f"gate copies: FAIL, {error}")
        return 1
    print(f"gate copies: PASS, {copies} copies of {gates} gates each on its gate's clock, enable and test enable,"
          f" merged into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
