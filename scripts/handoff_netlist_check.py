#!/usr/bin/env python3
# ==============================================================================
# handoff_netlist_check.py : hand-off netlists against the final DEF
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

# Cells without logic, left out of the logic netlist
PHYSICAL_ONLY = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd_1|fill_\d+|decap_\d+)$")
SUPPLY_NETS = {"VDD", "VSS"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_components(def_path):
    """Master of each component, from the COMPONENTS section."""
    masters = Counter()
    declared = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                masters[match.group(2)] += 1
    if declared is None:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return declared, masters


def read_supply_pins(lef_paths):
    """Power and ground pins of each macro in the LEF files."""
    pins = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            pins[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M)
                          if re.search(r"USE (POWER|GROUND)\s*;", pin_body)}
    return pins


def read_instances(netlist_path):
    """Master and connections of each instance in the top module."""
    with open(netlist_path) as handle:
        text = handle.read()
    modules = re.findall(r"^module (\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{netlist_path}: {len(modules)} modules, expected one")
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        instances.append((match.group(1), match.group(2).strip(), connections))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off netlists with the DEF's components")
    parser.add_argument("--physical", required=True, help="netlist with supply pins and physical cells")
    parser.add_argument("--logic", required=True, help="netlist without tap, fill and decap cells")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for their supply pins")
    args = parser.parse_args()

    print(f"netlist check: {args.physical} and {args.logic} against {args.def_path}")
    failures = []
    declared, masters = read_components(args.def_path)
    if declared != sum(masters.values()):
        failures.append(f"DEF declares {declared} components and lists {sum(masters.values())}")
    supply_pins = read_supply_pins(args.lef)

    # Physical netlist: every component, every supply pin on a supply net
    physical = read_instances(args.physical)
    found = Counter(master for master, _, _ in physical)
    for master in sorted(set(found) | set(masters)):
        if found[master] != masters[master]:
            failures.append(f"physical netlist: {found[master]} instances of {master}, DEF {masters[master]}")
    unpowered = []
    for master, name, connections in physical:
        if master not in supply_pins:
            failures.append(f"physical netlist: {master} ({name}) is in no LEF")
            continue
        for pin in sorted(supply_pins[master]):
            if connections.get(pin) not in SUPPLY_NETS:
                unpowered.append(f"{name}.{pin}")
    if not supply_pins.get("sky130_fd_sc_hd__inv_1"):
        failures.append("the cell LEF gives no supply pins")
    if unpowered:
        failures.append(f"physical netlist: {len(unpowered)} supply pins not on VDD or VSS, first {unpowered[:5]}")
    print(f"  physical: {len(physical)} instances, DEF {declared} components")

    # Logic netlist: every component but the physical-only cells
    logic = Counter(master for master, _, _ in read_instances(args.logic))
    expected = Counter({master: count for master, count in masters.items() if not PHYSICAL_ONLY.match(master)})
    for master in sorted(set(logic) | set(expected)):
        if logic[master] != expected[master]:
            failures.append(f"logic netlist: {logic[master]} instances of {master}, DEF {expected[master]}")
    print(f"  logic: {sum(logic.values())} instances, DEF {sum(expected.values())} components less tap, fill and decap")

    for line in failures[:40]:
        print(f"  FAIL {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"netlist check: {verdict} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
