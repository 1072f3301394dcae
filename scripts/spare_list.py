#!/usr/bin/env python3
# ==============================================================================
# spare_list.py : used and free spare cells of a DEF
# ==============================================================================

import argparse
import re
import sys

PREFIX = "spare_"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
TIE_PINS = {"HI", "LO"}
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?)(?:;|$)")
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COLUMNS = ("instance", "cell", "x_um", "y_um", "orient", "status")
STATUSES = ("free", "used")


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_pins(lef_files):
    """Signal pins of each master: name to direction."""
    pins = {}
    for path in lef_files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    pins[master][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del pins[master][pin]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_def(path):
    """Spare components and the nets that touch them."""
    units = None
    spares = {}
    nets = {}
    section = None
    statement = ""
    connections = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                statement += line
                if ";" in line:
                    read_component(statement.replace("\n", " "), spares)
                    statement = ""
            elif section == "nets":
                # Connections come before the first '+', wiring after it
                if line.lstrip().startswith("- "):
                    statement = ""
                    connections = True
                if connections:
                    head = re.split(r"[+;]", line)[0]
                    statement += " " + head
                    if head != line:
                        connections = False
                        words = statement.split()
                        found = CONNECTION.findall(statement)
                        if any(inst.startswith(PREFIX) for inst, _ in found):
                            nets[words[1]] = found
    if units is None:
        raise Fault(f"{path}: no UNITS line")
    if not spares:
        raise Fault(f"{path}: no component named {PREFIX}*")
    for name, spare in spares.items():
        if "x" not in spare:
            raise Fault(f"{path}: {name} is not placed")
        spare["x"] /= units
        spare["y"] /= units
    return spares, nets


def read_component(statement, spares):
    match = COMPONENT.match(statement)
    if match and match.group(1).startswith(PREFIX):
        spare = {"cell": match.group(2)}
        place = PLACE.search(match.group(3))
        if place:
            spare.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                         orient=place.group(4))
        spares[match.group(1)] = spare


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

def group(name):
    return name.split("_")[1]


def classify(spares, nets, pins):
    """Status of every spare, and the open inputs."""
    problems = []
    on_net = {}
    tie_group = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            on_net[(inst, pin)] = net
            if inst in spares and spares[inst]["cell"] == TIE_MASTER and pin in TIE_PINS:
                tie_group[net] = group(inst)

    # Logic and flops. An open input is a fault whatever the status.
    for name, spare in sorted(spares.items()):
        spare["reasons"] = []
        spare["status"] = "unknown"
        if spare["cell"] == TIE_MASTER:
            continue
        master = pins.get(spare["cell"])
        if master is None:
            problems.append(f"{name}: no LEF view of {spare['cell']}")
            continue
        for pin, direction in sorted(master.items()):
            net = on_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    problems.append(f"{name}/{pin} is open")
                elif tie_group.get(net) != group(name):
                    spare["reasons"].append(f"{pin} on {net}")
            elif net is not None:
                spare["reasons"].append(f"{pin} drives {net}")
        spare["status"] = "used" if spare["reasons"] else "free"

    # A tie stays free while it drives only its own group's spares, used or
    # not, so the inputs left in a group with used cells keep their tie. A
    # tie whose net has lost every load is free as well.
    ties_unloaded = []
    for name, spare in sorted(spares.items()):
        if spare["cell"] != TIE_MASTER:
            continue
        tie_nets = {on_net.get((name, pin)) for pin in TIE_PINS} - {None}
        loads = [(inst, pin, net) for net in sorted(tie_nets) for inst, pin in nets[net] if inst != name]
        for inst, pin, net in loads:
            if not inst.startswith(PREFIX) or group(inst) != group(name):
                spare["reasons"].append(f"{net} reaches {inst}/{pin}")
        if not loads:
            ties_unloaded.append(name)
        spare["status"] = "used" if spare["reasons"] else "free"
    return problems, ties_unloaded


def format_row(name, spare):
    return f"{name:<24s} {spare['cell']:<28s} {spare['x']:10.3f} {spare['y']:10.3f} {spare['orient']:<3s} {spare['status']}"


def format_place(spare):
    return f"{spare['cell']} at ({spare['x']:.3f}, {spare['y']:.3f}) {spare['orient']}"


def write_list(path, def_file, spares):
    with open(path, "w") as handle:
        handle.write(f"# Spare cells of springsnail_upt, written by scripts/spare_list.py from {def_file.split('/')[-1]}\n")
        handle.write("# Lower-left corners in um and DEF orientations. A free spare has every input on its group's\n")
        handle.write("# conb_1 and its output open. A used spare has an input off the tie or its output on a net.\n")
        handle.write("# " + " ".join(COLUMNS) + "\n")
        for name in sorted(spares):
            handle.write(format_row(name, spares[name]) + "\n")


def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != len(COLUMNS):
                raise Fault(f"{path}:{number}: {len(words)} columns, not {len(COLUMNS)}")
            name, cell, x, y, orient, status = words
            if status not in STATUSES:
                raise Fault(f"{path}:{number}: status {status}, not one of {', '.join(STATUSES)}")
            if name in listed:
                raise Fault(f"{path}:{number}: {name} listed twice")
            listed[name] = {"cell": cell, "x": float(x), "y": float(y), "orient": orient, "status": status}
    if not listed:
        raise Fault(f"{path}: no spare listed")
    return listed


def compare(listed, spares):
    problems = []
    for name in sorted(set(spares) - set(listed)):
        problems.append(f"{name} is in the DEF and not in the list")
    for name in sorted(set(listed) - set(spares)):
        problems.append(f"{name} is listed and not in the DEF")
    for name in sorted(set(listed) & set(spares)):
        old, new = listed[name], spares[name]
        if format_place(old) != format_place(new):
            problems.append(f"{name}: listed as {format_place(old)}, DEF has {format_place(new)}")
        if old["status"] != new["status"]:
            reasons = ", ".join(new["reasons"][:4]) or "every input on its group's tie, output open"
            problems.append(f"{name}: listed as {old['status']}, DEF has it {new['status']} ({reasons})")
    return problems


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF, or check a list against it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--out", help="spare list to write")
    parser.add_argument("--check", help="spare list to read back against the DEF")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        parser.error("give exactly one of --out and --check")

    try:
        pins = read_pins(args.lef)
        spares, nets = read_def(args.def_file)
        problems, ties_unloaded = classify(spares, nets, pins)
        if args.check:
            problems += compare(read_list(args.check), spares)
    except (OSError, Fault, ValueError) as error:
        print(f"spare check: FAIL, {error}")
        return 1

    groups = len({group(name) for name in spares})
    used = sum(spare.get("status") == "used" for spare in spares.values())
    free = sum(spare.get("status") == "free" for spare in spares.values())
    for name in ties_unloaded:
        print(f"spare check: {name} drives no input any more and counts as free")
    for problem in problems[:40]:
        print(f"spare check: {problem}")
    if problems:
        noun = "problem" if len(problems) == 1 else "problems"
        print(f"spare check: FAIL, {len(problems)} {noun} in {len(spares)} spare cells")
        return 1
    if args.out:
        write_list(args.out, args.def_file, spares)
        print(f"spare list: {len(spares)} cells in {groups} groups written to {args.out}, {used} used, {free} free")
    else:
        print(f"spare check: PASS, {len(spares)} cells in {groups} groups match {args.check}, {used} used, {free} free, "
              f"every free input on its group's tie and no free output on a net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
