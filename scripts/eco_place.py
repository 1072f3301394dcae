#!/usr/bin/env python3
# ============================================================================
# eco_place.py : spare cells and nets for a mapped ECO patch
# ============================================================================
"""Puts each cell of the mapped patch on a free spare cell of its type and
writes the database edits as a Tcl script.

The patch site is the centroid of the registers whose inputs change and of
the nearest copy of each tapped net. New registers take the spare flops
nearest the site, and each gate the free spare of its type nearest the
centroid of what it connects to, in the order of the patch. Each tapped net
is taken from its nearest buffered copy, and each new register's clock from
the nearest leaf of its clock tree.
"""

import argparse
import json
import math
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_patch import Netlist, read_liberty  # noqa: E402


def read_components(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="patch description from eco_patch.py")
    parser.add_argument("--mapped", required=True, help="patch mapped onto the spare cell types")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--reach", type=float, default=200.0, help="um from the site beyond which a tap is repeated")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--report", required=True, help="cells, nets and distances (JSON)")
    parser.add_argument("--nets", required=True, help="nets to route, one a line")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    patch = json.load(open(args.patch))
    old = Netlist(args.old, cells)
    mapped = Netlist(args.mapped, cells)
    places = read_components(args.def_file)

    def net_points(net):
        points = []
        entries = list(old.sinks.get(net, []))
        if net in old.driver:
            entries.append(old.driver[net])
        for instance, _, _ in entries:
            if instance in places:
                points.append(places[instance][1:])
        return points

    def nearest_copy(net, site):
        best = None
        for copy in patch["equivalents"].get(net, [net]):
            points = net_points(copy)
            if not points:
                continue
            gap = min(distance(point, site) for point in points)
            if best is None or gap < best[0]:
                best = (gap, copy)
        return best[1] if best else net

    # Items to place: new registers and mapped gates. Fixed ends: the
    # registers whose inputs change, and the tapped nets, each at its pin
    # nearest the item that reads it.
    output_of = {}
    for output in patch["outputs"]:
        if output.get("port"):
            output_of[output["port"]] = output
    items = {}
    for instance in patch["new_registers"]:
        items[instance] = {"master": "sky130_fd_sc_hd__dfrtp_2" if any(
            o["pin"] == "RESET_B" for o in patch["outputs"] if o["instance"] == instance)
            else "sky130_fd_sc_hd__dfxtp_2", "pins": {}}
    register_port = {}
    for port, name in patch["inputs"].items():
        if port.startswith("reg"):
            register_port[port] = name.rsplit("/", 1)[0]
    for instance, (master, pins) in mapped.instances.items():
        items[instance] = {"master": master, "pins": {pin: nets[0] for pin, nets in pins.items()}}
    net_ends = {}
    for instance, item in items.items():
        for pin, net in item["pins"].items():
            net_ends.setdefault(net, []).append(instance)
    for port, instance in register_port.items():
        net_ends.setdefault(port, []).append(instance)
    for port, output in output_of.items():
        net_ends.setdefault(port, []).append(output["instance"] if not output["new"] else output["instance"])

    anchors = [places[o["instance"]][1:] for o in patch["outputs"] if not o["new"] and o["instance"] in places]
    if not anchors:
        raise SystemExit("no changed register is placed, so the patch has no site")
    site = (sum(point[0] for point in anchors) / len(anchors), sum(point[1] for point in anchors) / len(anchors))
    position = {instance: site for instance in items}

    def tap_copy(port, point):
        copy = nearest_copy(patch["inputs"][port], point)
        return copy, min(net_points(copy), key=lambda item: distance(item, point))

    def end_points(net, point):
        if net.startswith("tap"):
            return [tap_copy(net, point)[1]]
        points = []
        for end in net_ends.get(net, []):
            if end in position:
                points.append(position[end])
            elif end in places:
                points.append(places[end][1:])
        return points

    for _ in range(60):
        for instance, item in items.items():
            pulls = []
            nets = list(item["pins"].values())
            nets += [port for port, owner in register_port.items() if owner == instance]
            nets += [port for port, output in output_of.items() if output["instance"] == instance]
            for net in nets:
                others = [point for point in end_points(net, position[instance])]
                if net in net_ends and instance in net_ends[net]:
                    others = [position.get(end, places.get(end, (0, 0, 0))[1:] if end in places else site)
                              for end in net_ends[net] if end != instance] + \
                             ([tap_copy(net, position[instance])[1]] if net.startswith("tap") else [])
                pulls.extend(others)
            if pulls:
                position[instance] = (sum(point[0] for point in pulls) / len(pulls),
                                      sum(point[1] for point in pulls) / len(pulls))

    used = {}
    edits = []
    nets_changed = set()
    new_nets = set()
    report = {"site_um": [round(site[0], 1), round(site[1], 1)], "cells": [], "taps": {}, "clocks": {},
              "repeaters": {}}

    def take(master, point):
        free = [item for item in spares.get(master, []) if item[0] not in used]
        if not free:
            raise SystemExit(f"no free spare {master} left")
        name, place = min(free, key=lambda item: (distance(item[1], point), item[0]))
        used[name] = place
        return name, place

    spares = {}
    for name, (master, x, y) in places.items():
        if name.startswith(args.spare_prefix):
            spares.setdefault(master, []).append((name, (x, y)))

    # Registers first, then gates, each on the free spare nearest its place
    cell_of = {}
    order = list(patch["new_registers"]) + [name for name in items if name not in patch["new_registers"]]
    for instance in order:
        name, place = take(items[instance]["master"], position[instance])
        cell_of[instance] = (name, place)
        report["cells"].append({"spare": name, "master": items[instance]["master"], "function": instance,
                                "x_um": place[0], "y_um": place[1],
                                "moved_um": round(distance(place, position[instance]), 1)})

    # New registers: outputs, clock leaf and reset
    register_q = {}
    for instance in patch["new_registers"]:
        name, place = cell_of[instance]
        register_q[instance] = f"eco_{name}_q"
        new_nets.add(f"eco_{name}_q")
        edits.append(("connect", name, "Q", f"eco_{name}_q"))
        clock = patch["clocks"][instance]
        leaf = None
        for net in clock["leaves"]:
            points = net_points(net)
            if points:
                gap = min(distance(point, place) for point in points)
                if leaf is None or gap < leaf[0]:
                    leaf = (gap, net)
        edits.append(("connect", name, clock["pin"], leaf[1]))
        nets_changed.add(leaf[1])
        report["clocks"][name] = {"register": instance, "leaf": leaf[1], "distance_um": round(leaf[0], 1)}

    # Taps: the copy nearest the cells that read it, repeated when far
    readers = {}
    for instance, item in items.items():
        for pin, net in item["pins"].items():
            if net.startswith("tap"):
                readers.setdefault(net, []).append(cell_of[instance][1])
    port_net = {}
    for port, points in sorted(readers.items()):
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        copy, point = tap_copy(port, centre)
        nets_changed.add(copy)
        gap = max(distance(point, reader) for reader in points)
        port_net[port] = copy
        report["taps"][port] = {"net": copy, "distance_um": round(gap, 1)}
        if gap <= args.reach:
            continue
        first, first_place = take("sky130_fd_sc_hd__inv_2", point)
        second, second_place = take("sky130_fd_sc_hd__inv_2", centre)
        middle = f"eco_{port}_far"
        near = f"eco_{port}_near"
        new_nets.update({middle, near})
        edits.append(("connect", first, "A", copy))
        edits.append(("connect", first, "Y", middle))
        edits.append(("connect", second, "A", middle))
        edits.append(("connect", second, "Y", near))
        port_net[port] = near
        report["repeaters"][port] = {"net": copy, "distance_um": round(gap, 1), "cells": [first, second]}
        for name, place in ((first, first_place), (second, second_place)):
            report["cells"].append({"spare": name, "master": "sky130_fd_sc_hd__inv_2",
                                    "function": f"repeater of {copy}", "x_um": place[0], "y_um": place[1]})
    for port, instance in register_port.items():
        port_net[port] = register_q[instance]

    # Gates
    for instance, item in items.items():
        if instance in patch["new_registers"]:
            continue
        name = cell_of[instance][0]
        for pin, net in item["pins"].items():
            if net in port_net:
                target = port_net[net]
            else:
                target = f"eco_{net.strip('_')}"
                new_nets.add(target)
            edits.append(("connect", name, pin, target))

    # Register inputs
    for output in patch["outputs"]:
        if output["new"]:
            cell = cell_of[output["instance"]][0]
        else:
            cell = output["instance"]
            nets_changed.add(output["old_net"])
        if output.get("direct"):
            net = nearest_copy(output["direct"], places[cell][1:])
            nets_changed.add(net)
        else:
            net = f"eco_{output['port'].strip('_')}"
            new_nets.add(net)
        edits.append(("connect", cell, output["pin"], net))

    # Long patch nets get an inverter pair as well, so that no spare drives
    # more wire than its load limit allows.
    def cell_place(cell):
        return used[cell] if cell in used else places[cell][1:]

    output_pins = {"Y", "Q", "X"}
    for net in sorted(new_nets):
        if net.endswith("_far") or net.endswith("_near"):
            continue
        drivers = [edit for edit in edits if edit[3] == net and edit[2] in output_pins]
        sinks = [edit for edit in edits if edit[3] == net and edit[2] not in output_pins]
        if len(drivers) != 1 or not sinks:
            raise SystemExit(f"{net}: {len(drivers)} drivers and {len(sinks)} loads")
        start = cell_place(drivers[0][1])
        points = [cell_place(edit[1]) for edit in sinks]
        gap = max(distance(start, point) for point in points)
        if gap <= args.reach:
            continue
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        first, first_place = take("sky130_fd_sc_hd__inv_2", start)
        second, second_place = take("sky130_fd_sc_hd__inv_2", centre)
        middle = f"{net}_far"
        near = f"{net}_near"
        new_nets.update({middle, near})
        for edit in sinks:
            edits[edits.index(edit)] = (edit[0], edit[1], edit[2], near)
        edits.extend([("connect", first, "A", net), ("connect", first, "Y", middle),
                      ("connect", second, "A", middle), ("connect", second, "Y", near)])
        report["repeaters"][net] = {"net": net, "distance_um": round(gap, 1), "cells": [first, second]}
        for name, place in ((first, first_place), (second, second_place)):
            report["cells"].append({"spare": name, "master": "sky130_fd_sc_hd__inv_2",
                                    "function": f"repeater of {net}", "x_um": place[0], "y_um": place[1]})

    # Tie nets of the used spares lose their loads
    for name in used:
        group = re.match(rf"({re.escape(args.spare_prefix)}\d+)_", name).group(1)
        nets_changed.add(f"{group}_lo")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_place.py: database edits of the ECO\n")
        handle.write("set block [ord::get_db_block]\n")
        for net in sorted(new_nets):
            handle.write(f"odb::dbNet_create $block {{{net}}}\n")
        for _, instance, pin, net in edits:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(sorted(nets_changed | new_nets)) + "\n")
    report["spares_used"] = len(used)
    report["nets_new"] = sorted(new_nets)
    report["nets_changed"] = sorted(nets_changed)
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"site ({site[0]:.1f}, {site[1]:.1f}) um, spares used {len(used)}, "
          f"new nets {len(new_nets)}, routed nets changed {len(nets_changed)}")
    for item in report["cells"]:
        print(f"  {item['spare']:28s} {item['master']:28s} ({item['x_um']:.1f}, {item['y_um']:.1f}) "
              f"{distance((item['x_um'], item['y_um']), site):7.1f} um from the site")


if __name__ == "__main__":
    main()
