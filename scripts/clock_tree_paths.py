# ==============================================================================
# clock_tree_paths.py : clock tree levels to each domain's extreme sinks
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

import clock_tree_report as tree

ROOT = tree.ROOT
DESIGN = tree.DESIGN
MODE = "func"
CELL_PREFIX = "sky130_fd_sc_hd__"
THREADS = 4
PORT_OF_DOMAIN = {domain: port for port, domain in tree.DOMAIN_OF_PORT.items()}

# Rounding of the timer's three-digit figures, per figure, in ns
ROUNDING = 0.0005

# ==============================================================================
# Timing session
# ==============================================================================

# Appended to the tree report's arrival dump. A sink that launches nothing on
# the rising edge (the SRAMs launch on the falling one) takes its clock path
# from the capture side of a hold check at one of its data pins, because that
# side uses the late arrival too. A clock pin is no through point of a data
# path, so -through finds nothing.
PATHS = r"""
# ==============================================================================
# Clock paths to the first and last sink
# ==============================================================================

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set fields {slew cap fanout input_pins}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "no instance $name in the layout" }
  return $inst
}

proc centre {box} {
  return "[expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]"
}

# True when a rising-edge clock section of the report ends at the sink
proc reaches {text clock sink} {
  set rising 0
  foreach line [split $text \n] {
    if {[regexp {clock (\S+) \((rise|fall) edge\)} $line -> name edge]} {
      set rising [expr {$name eq $clock && $edge eq "rise"}]
    } elseif {[string match "*data arrival time*" $line] || [string match "Startpoint:*" $line]} {
      set rising 0
    } elseif {$rising && [string first " $sink (" $line] >= 0} {
      return 1
    }
  }
  return 0
}

proc emit {how text} {
  puts $::out "REPORT $how"
  puts $::out [string trimright $text]
  puts $::out "ENDREPORT"
  foreach {match inst} [regexp -all -inline -line {[\^v] (\S+)/[^/ ]+ \(} $text] {
    if {[dict exists $::placed $inst]} { continue }
    set dbinst [find_inst $inst]
    dict set ::placed $inst 1
    puts $::out "INST $inst [centre [$dbinst getBBox]]"
    foreach iterm [$dbinst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        puts $::out "OUT $inst [[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
}

# Same pick as the tree report: the first pin at the least and at the greatest late arrival
set pin_of {}
foreach pin [all_registers -clock_pins] { dict set pin_of [get_full_name $pin] $pin }
set first {}
set last {}
set dump [open %(dump)s]
while {[gets $dump line] >= 0} {
  if {![regexp {^PIN (\S+) (\S+) (\S+) \S+ (\S+)$} $line -> clock port name late]} { continue }
  dict set port_of $clock $port
  if {![dict exists $first $clock] || $late < [lindex [dict get $first $clock] 1]} { dict set first $clock [list $name $late] }
  if {![dict exists $last $clock] || $late > [lindex [dict get $last $clock] 1]} { dict set last $clock [list $name $late] }
}
close $dump

set out [open %(paths)s w]
set placed {}
foreach clock [dict keys $last] {
  set port [dict get $port_of $clock]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port $port in the layout" }
  puts $out "PORT $port [centre [$bterm getBBox]] [[$bterm getNet] getName]"

  foreach kind {earliest latest} picks [list $first $last] {
    lassign [dict get $picks $clock] name late
    set pin [dict get $pin_of $name]
    regexp {^(.*)/([^/]+)$} $name -> inst terminal
    set iterm [[find_inst $inst] findITerm $terminal]
    if {$iterm eq "NULL"} { error "no pin $name in the layout" }
    puts $out "SINK $clock $kind $name $late [centre [$iterm getBBox]]"

    # Launch path of the sink
    with_output_to_variable text [list report_checks -from $pin -path_delay max -format full_clock_expanded \
      -fields $fields -digits 3]
    emit "from $name" $text
    if {[reaches $text $clock $name]} { continue }

    # Capture side of a hold check at a data pin
    foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      set data_name [get_full_name $data]
      if {$data_name eq $name} { continue }
      with_output_to_variable text [list report_checks -to $data -path_delay min -format full_clock_expanded \
        -fields $fields -digits 3]
      if {![reaches $text $clock $name]} { continue }
      emit "to $data_name" $text
      break
    }
  }
}
puts $out "END"
close $out
"""


def run_session(args, workdir):
    dump = os.path.join(workdir, f"{MODE}.txt")
    paths = os.path.join(workdir, f"{MODE}_paths.txt")
    for stale in (dump, paths):
        if os.path.exists(stale):
            os.remove(stale)

    if args.spef:
        parasitics = f"read_spef {args.spef}"
    else:
        parasitics = f"source {tree.PLATFORM}/setRC.tcl\nestimate_parasitics -placement"
    script = tree.DUMP % {
        "platform": tree.PLATFORM,
        "views": args.views,
        "cell_lib": os.path.join(tree.CELL_LIB, tree.CORNERS[args.corner] + ".lib"),
        "def": args.def_file,
        "sdc": os.path.join(ROOT, "constraints", f"{DESIGN}_{MODE}.sdc"),
        "parasitics": parasitics,
        "dump": dump,
    }
    script += PATHS % {"dump": dump, "paths": paths}

    tcl = os.path.join(workdir, f"{MODE}_paths.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(workdir, f"{MODE}_paths.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", str(THREADS), "-no_splash", "-exit", tcl],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"openroad exited {result.returncode}, see {log}")
    return tree.read_dump(dump, MODE), read_paths(paths)


# ==============================================================================
# Session dump
# ==============================================================================

def read_paths(path):
    if not os.path.exists(path):
        raise RuntimeError(f"no path dump at {path}")
    found = {"ports": {}, "sinks": {}, "places": {}, "outputs": {}}
    sink = None
    report = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if report is not None:
                if line.rstrip("\n") == "ENDREPORT":
                    sink["reports"].append(report)
                    report = None
                else:
                    report[1].append(line.rstrip("\n"))
                continue
            fields = line.split()
            if fields == ["END"]:
                ended = True
            elif len(fields) == 5 and fields[0] == "PORT":
                found["ports"][fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
            elif len(fields) == 7 and fields[0] == "SINK":
                _, clock, kind, name, late, x, y = fields
                sink = {"clock": clock, "kind": kind, "pin": name, "late": float(late),
                        "at": (float(x), float(y)), "reports": []}
                found["sinks"][(clock, kind)] = sink
            elif len(fields) == 3 and fields[0] == "REPORT" and sink is not None:
                report = (" ".join(fields[1:]), [])
            elif len(fields) == 4 and fields[0] == "INST":
                found["places"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif len(fields) == 4 and fields[0] == "OUT":
                found["outputs"][(fields[1], fields[2])] = fields[3]
            else:
                raise RuntimeError(f"unparsed line {number} of {path}: {line.strip()}")
    if report is not None or not ended:
        raise RuntimeError(f"path dump {path} is cut short")
    return found


# ==============================================================================
# Clock section of a timing report
# ==============================================================================

EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)$")
SOURCE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock source latency$")
POINT = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([\^v]) (\S+) \((\S+)\)$")


# Points from the rising edge of the clock to the sink, or None
def clock_section(lines, clock, sink):
    start = None
    for index, line in enumerate(lines):
        match = EDGE.match(line)
        if match:
            start = index if (match.group(3) == clock and match.group(4) == "rise") else None
        elif "data arrival time" in line or line.startswith("Startpoint:"):
            start = None
        elif start is not None:
            point = POINT.match(line)
            if point and point.group(3) == sink:
                return parse_section(lines[start:index + 1])
    return None


def parse_section(lines):
    edge = float(EDGE.match(lines[0]).group(1))
    source = SOURCE.match(lines[1]) if len(lines) > 1 else None
    if not source:
        raise RuntimeError(f"no source latency line after: {lines[0].strip()}")
    points = []
    for line in lines[2:]:
        match = POINT.match(line)
        if not match:
            raise RuntimeError(f"unparsed clock path line: {line.strip()}")
        numbers = [float(value) for value in match.group(1).split()]
        if len(numbers) == 5:
            fanout, cap, slew, delay, time = numbers
            driver = True
        elif len(numbers) == 3:
            slew, delay, time = numbers
            fanout = cap = None
            driver = False
        else:
            raise RuntimeError(f"unexpected columns in clock path line: {line.strip()}")
        points.append({"pin": match.group(3), "master": match.group(4), "rise": match.group(2) == "^",
                       "driver": driver, "fanout": fanout, "cap": cap, "slew": slew,
                       "delay": delay, "time": time - edge})
    return {"edge": edge, "latency": float(source.group(1)), "points": points}


# ==============================================================================
# Tree levels
# ==============================================================================

def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def split_pin(pin):
    return pin.rsplit("/", 1)


def levels_of(section, sink, found):
    points = section["points"]
    port_point = points[0]
    if port_point["master"] != "in" or not port_point["driver"]:
        raise RuntimeError(f"clock path to {sink['pin']} does not start at a port")
    if points[-1]["pin"] != sink["pin"] or points[-1]["driver"]:
        raise RuntimeError(f"clock path to {sink['pin']} ends at {points[-1]['pin']}")
    stages = points[1:-1]
    if len(stages) % 2:
        raise RuntimeError(f"clock path to {sink['pin']} has an unpaired pin")

    port = port_point["pin"]
    if port not in found["ports"]:
        raise RuntimeError(f"no placement of port {port}")
    port_x, port_y, port_net = found["ports"][port]
    rows = [{"level": 0, "instance": port, "cell": "port", "rise": port_point["rise"],
             "at": (port_x, port_y), "fanout": port_point["fanout"], "cap": port_point["cap"],
             "slew": None, "delay": port_point["delay"], "arrival": port_point["time"], "net": port_net}]

    for level, index in enumerate(range(0, len(stages), 2), 1):
        entry, exit_ = stages[index], stages[index + 1]
        instance, _ = split_pin(entry["pin"])
        if entry["driver"] or not exit_["driver"] or split_pin(exit_["pin"])[0] != instance:
            raise RuntimeError(f"clock path to {sink['pin']}: {entry['pin']} and {exit_['pin']} are no cell arc")
        output = split_pin(exit_["pin"])[1]
        if instance not in found["places"] or (instance, output) not in found["outputs"]:
            raise RuntimeError(f"no placement or net of {exit_['pin']}")
        rows[-1]["wire"] = entry["delay"]
        rows.append({"level": level, "instance": instance, "cell": exit_["master"].removeprefix(CELL_PREFIX),
                     "rise": exit_["rise"], "at": found["places"][instance], "fanout": exit_["fanout"],
                     "cap": exit_["cap"], "slew": entry["slew"], "delay": exit_["delay"],
                     "arrival": exit_["time"], "net": found["outputs"][(instance, output)]})
    rows[-1]["wire"] = points[-1]["delay"]

    for row, following in zip(rows, rows[1:]):
        row["distance"] = manhattan(row["at"], following["at"])
    rows[-1]["distance"] = manhattan(rows[-1]["at"], sink["at"])
    return rows


# ==============================================================================
# Routed wire length from the DEF
# ==============================================================================

def routed_lengths(path, nets):
    lengths = {}
    scale = None
    in_nets = False
    ended = False
    current = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split(None, 2)[1]
                current = name if name in nets else None
                tokens = []
            if current is not None:
                tokens.extend(stripped.split())
                if tokens[-1] == ";":
                    lengths[current] = wire_length(current, tokens) / scale
                    current = None
    if scale is None or not ended:
        raise RuntimeError(f"{path} is cut short or has no units")
    missing = sorted(set(nets) - set(lengths))
    if missing:
        raise RuntimeError(f"nets not in {path}: {' '.join(missing)}")
    return lengths


def wire_length(net, tokens):
    total = 0
    routed = False
    routing = False
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("FIXED", "COVER", "NOSHIELD"):
                raise RuntimeError(f"net {net}: {keyword} wiring is not read")
            routing = keyword == "ROUTED"
            routed |= routing
            previous = None
            index += 3 if routing else 2
        elif not routing or token == ";":
            index += 1
        elif token == "NEW":
            previous = None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise RuntimeError(f"net {net}: unparsed RECT")
            index += 7
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            start = index + 1 if virtual else index
            end = tokens.index(")", start)
            values = tokens[start + 1:end]
            if tokens[start] != "(" or len(values) not in (2, 3):
                raise RuntimeError(f"net {net}: unparsed point {' '.join(tokens[start:end + 1])}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
        else:
            # a via: no length
            index += 1
    if not routed:
        raise RuntimeError(f"net {net} has no routed wire in the DEF")
    return total


# ==============================================================================
# Report
# ==============================================================================

def path_of(sink, found):
    for how, lines in sink["reports"]:
        section = clock_section(lines, sink["clock"], sink["pin"])
        if section is None:
            continue
        arrival = section["points"][-1]["time"]
        if abs(arrival - sink["late"]) > ROUNDING + 0.00005:
            raise RuntimeError(f"{sink['pin']}: path arrival {arrival:.3f} ns, late arrival {sink['late']:.4f} ns")
        rows = levels_of(section, sink, found)
        cells = sum(row["delay"] for row in rows[1:])
        wires = sum(row["wire"] for row in rows)
        total = section["latency"] + rows[0]["delay"] + cells + wires
        if abs(total - arrival) > ROUNDING * (2 * len(rows) + 2):
            raise RuntimeError(f"{sink['pin']}: stage delays add to {total:.3f} ns, arrival {arrival:.3f} ns")
        return how, section, rows, cells, wires
    raise RuntimeError(f"no rising-edge clock path to {sink['pin']} in its launch path or in a hold check "
                       f"at any of its data pins")


def format_path(sink, how, section, rows, cells, wires, lengths, port_at):
    width = max(len(row["instance"]) for row in rows)
    lines = [f"{sink['clock']} {sink['kind']} sink {sink['pin']} at {sink['late']:.3f} ns "
             f"({'launch path' if how.startswith('from') else 'hold capture path ' + how})",
             "",
             f"{'level':>5}  {'instance':{width}}  {'cell':12} {'edge':4} {'x':>7} {'y':>7} {'fanout':>6}"
             f" {'cap':>6} {'slew in':>7} {'cell':>6} {'wire':>6} {'arrival':>7} {'to next':>7} {'routed':>7}",
             f"{'':5}  {'':{width}}  {'':12} {'':4} {'um':>7} {'um':>7} {'':>6}"
             f" {'pF':>6} {'ns':>7} {'ns':>6} {'ns':>6} {'ns':>7} {'um':>7} {'um':>7}"]
    for row in rows:
        slew = "-" if row["slew"] is None else f"{row['slew']:.3f}"
        lines.append(f"{row['level']:5d}  {row['instance']:{width}}  {row['cell']:12} {'rise' if row['rise'] else 'fall':4}"
                     f" {row['at'][0]:7.1f} {row['at'][1]:7.1f} {row['fanout']:6.0f} {row['cap']:6.3f} {slew:>7}"
                     f" {row['delay']:6.3f} {row['wire']:6.3f} {row['arrival']:7.3f} {row['distance']:7.1f}"
                     f" {lengths[row['net']]:7.1f}")
    routed = sum(lengths[row["net"]] for row in rows)
    lines.append(f"total: {len(rows) - 1} levels, cell {cells:.3f} ns, wire {wires:.3f} ns, port drive "
                 f"{rows[0]['delay']:.3f} ns, source latency {section['latency']:.3f} ns, routed {routed:.1f} um, "
                 f"port to sink {manhattan(port_at, sink['at']):.1f} um")
    return lines


def main():
    parser = argparse.ArgumentParser(description="clock tree levels to each domain's earliest and latest sink")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", DESIGN, "6_final.def"))
    parser.add_argument("--views", default=os.path.join(ROOT, "build", DESIGN, "views"))
    parser.add_argument("--spef", help="parasitics of the layout at the corner; else a placement estimate")
    parser.add_argument("--corner", default="ss", choices=sorted(tree.CORNERS))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", DESIGN, "clock_tree_paths.rpt"))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    try:
        if os.path.exists(args.report):
            os.remove(args.report)
        if not os.path.exists(args.def_file):
            raise RuntimeError(f"no layout at {args.def_file}")
        workdir = os.path.splitext(args.report)[0] + "_work"
        os.makedirs(workdir, exist_ok=True)
        sinks, found = run_session(args, workdir)

        paths = []
        for domain in tree.LIMITS:
            port = PORT_OF_DOMAIN[domain]
            pins = sinks[domain]
            picks = {"earliest": min(pins, key=lambda item: item[2]),
                     "latest": max(pins, key=lambda item: item[2])}
            for kind, pick in picks.items():
                sink = found["sinks"].get((port, kind))
                if sink is None or sink["pin"] != pick[0]:
                    raise RuntimeError(f"{port} {kind} sink is {pick[0]}, the session traced "
                                       f"{sink['pin'] if sink else 'none'}")
                if port not in found["ports"]:
                    raise RuntimeError(f"no placement of port {port}")
                paths.append((sink, *path_of(sink, found), found["ports"][port][:2]))

        nets = {row["net"] for path in paths for row in path[3]}
        lengths = routed_lengths(args.def_file, nets)
    except (RuntimeError, subprocess.TimeoutExpired, OSError, ValueError, KeyError, IndexError) as error:
        print(f"clock_tree_paths: FAIL: {error}")
        return 1

    source = os.path.basename(args.def_file) + (f" with {os.path.basename(args.spef)}" if args.spef
                                                 else " with placement estimates")
    lines = [f"Clock tree levels at {args.corner}, {MODE} mode, late arrivals of the rising edge, {source}", ""]
    for sink, how, section, rows, cells, wires, port_at in paths:
        lines += format_path(sink, how, section, rows, cells, wires, lengths, port_at) + [""]
    text = "\n".join(lines)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"clock_tree_paths: {len(paths)} paths written to {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
