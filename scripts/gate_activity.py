#!/usr/bin/env python3
# ==============================================================================
# gate_activity.py : clock gate open fractions against their limits
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys

PASS_LINE = "BENCH PASS"
GATE_LINE = re.compile(r"^gate_activity (\S+) (\d+) (\d+)$")
LIMIT_ROW = re.compile(r"^(\S+)\s+([0-9]*\.?[0-9]+)$")


def read_log(path, problems):
    gates = {}
    order = []
    bench_lines = []
    failed_lines = []
    with open(path) as log:
        lines = log.read().splitlines()

    for number, line in enumerate(lines, 1):
        text = line.strip()

        # Gate counts from the monitor's final blocks
        if text.startswith("gate_activity"):
            match = GATE_LINE.match(text)
            if not match:
                problems.append("line %d of the log cannot be read as a gate count: %s" % (number, text))
                continue
            name = match.group(1)
            open_edges = int(match.group(2))
            total_edges = int(match.group(3))
            if name in gates:
                problems.append("gate %s is counted twice (line %d)" % (name, number))
                continue
            if open_edges > total_edges:
                problems.append("gate %s has more open edges (%d) than clock edges (%d)" % (name, open_edges, total_edges))
            gates[name] = (open_edges, total_edges)
            order.append(name)
            continue

        # The simulator's own messages start with a dash
        if not text or text.startswith("- "):
            continue
        bench_lines.append(text)
        if text.startswith("BENCH FAIL"):
            failed_lines.append(text)

    # Bench verdict
    for text in failed_lines:
        problems.append("the bench failed: %s" % text)
    if not bench_lines or bench_lines[-1] != PASS_LINE:
        last = bench_lines[-1] if bench_lines else "(no bench line)"
        problems.append("the bench did not end with its %s line (last bench line: %s)" % (PASS_LINE, last))
    if not gates:
        problems.append("no gate_activity lines in %s" % path)

    test_line = next((text for text in bench_lines if text.startswith("test ")), "")
    return gates, order, test_line


def read_limits(path, problems):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = LIMIT_ROW.match(text)
            if not match:
                problems.append("line %d of %s cannot be read as a limit row: %s" % (number, path, text))
                continue
            limit = float(match.group(2))
            if not 0.0 <= limit <= 1.0:
                problems.append("line %d of %s gives a limit outside 0 to 1: %s" % (number, path, text))
                continue
            rows.append((match.group(1), limit))
    if not rows:
        problems.append("no limit rows in %s" % path)
    return rows


# An exact row wins over a pattern, and the first matching pattern wins
def limit_of(name, rows):
    for pattern, limit in rows:
        if pattern == name:
            return pattern, limit
    for pattern, limit in rows:
        if fnmatch.fnmatchcase(name, pattern):
            return pattern, limit
    return None, None


def fraction_of(counts):
    open_edges, total_edges = counts
    return open_edges / total_edges if total_edges else 0.0


def print_table(gates, order, limits):
    width = max([len(name) for name in order] + [4])
    print("%-*s  %10s  %10s  %8s  %8s  %s" % (width, "gate", "open", "total", "fraction", "limit", "result"))
    for name in order:
        open_edges, total_edges = gates[name]
        limit = limits.get(name)
        if total_edges == 0:
            fraction_text = "-"
        else:
            fraction_text = "%.6f" % fraction_of(gates[name])
        limit_text = "-" if limit is None else "%.6f" % limit
        if total_edges == 0 or limit is None:
            result = "FAIL"
        else:
            result = "FAIL" if fraction_of(gates[name]) > limit else "ok"
        print("%-*s  %10d  %10d  %8s  %8s  %s" % (width, name, open_edges, total_edges, fraction_text, limit_text, result))


def source_text(rtl_folder):
    if os.path.normpath(rtl_folder) != "rtl":
        return "the RTL copy in %s" % rtl_folder
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "diff-index", "--quiet", "HEAD", "--", "rtl"]).returncode != 0
    except (OSError, subprocess.CalledProcessError):
        return "rtl/ (no commit found)"
    return "rtl/ at commit %s%s" % (commit, " with uncommitted changes" if changed else "")


def write_limits(path, log_path, gates, order, test_line, command, rtl_folder):
    always_open = [name for name in order if gates[name][1] and gates[name][0] >= gates[name][1]]
    if always_open:
        for name in always_open:
            print("gate activity: %s is open in every clock edge, so no limit below 1.0 can be set" % name)
        return 1

    width = max(len(name) for name in order)
    lines = [
        "# " + "=" * 76,
        "# limits.txt : maximum open fraction of each clock gate",
        "# " + "=" * 76,
        "#",
        "# Generated by '%s'" % command,
        "# from the run in %s" % log_path,
        "# (%s)," % test_line,
        "# on %s." % source_text(rtl_folder),
        "# Each limit lies halfway between the measured open fraction and 1.0.",
        "#",
        "# %-*s  %s" % (width - 2, "gate", "limit"),
    ]

    # Rounded down, so that a gate held open (fraction 1.0) stays over its limit
    for name in order:
        limit = (fraction_of(gates[name]) + 1.0) / 2.0
        lines.append("%-*s  %.6f" % (width, name, int(limit * 1.0e6) / 1.0e6))

    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("gate activity: wrote %d limits to %s" % (len(order), path))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Open fraction of every clock gate on the workload against its limit")
    parser.add_argument("log", help="simulation log with gate_activity lines")
    parser.add_argument("--limits", default="tests/gate_activity/limits.txt")
    parser.add_argument("--write-limits", action="store_true", help="write the limits table from this log")
    parser.add_argument("--command", default="scripts/gate_activity.py --write-limits", help="command named in the table's header")
    parser.add_argument("--rtl", default="rtl", help="RTL folder of the run, named in the table's header")
    args = parser.parse_args()

    problems = []
    try:
        gates, order, test_line = read_log(args.log, problems)
    except OSError as error:
        print("gate activity: FAIL, cannot read the log: %s" % error)
        return 1

    # Limits from this run
    if args.write_limits:
        zero = [name for name in order if gates[name][1] == 0]
        problems.extend("gate %s saw no clock edge" % name for name in zero)
        if problems:
            for problem in problems:
                print("gate activity: %s" % problem)
            print("gate activity: FAIL, no limits written from this run")
            return 1
        return write_limits(args.limits, args.log, gates, order, test_line, args.command, args.rtl)

    # Limits against this run
    try:
        rows = read_limits(args.limits, problems)
    except OSError as error:
        print("gate activity: FAIL, cannot read the limits: %s" % error)
        return 1

    limits = {}
    used = set()
    for name in order:
        pattern, limit = limit_of(name, rows)
        if pattern is None:
            problems.append("gate %s has no row in %s" % (name, args.limits))
            continue
        limits[name] = limit
        used.add(pattern)
    for pattern, limit in rows:
        if pattern not in used and not any(fnmatch.fnmatchcase(name, pattern) or name == pattern for name in order):
            problems.append("row %s in %s matches no gate in the log" % (pattern, args.limits))

    for name in order:
        if gates[name][1] == 0:
            problems.append("gate %s saw no clock edge" % name)
        elif name in limits and fraction_of(gates[name]) > limits[name]:
            problems.append("gate %s is open in %.6f of its clock edges, over its limit %.6f" % (name, fraction_of(gates[name]), limits[name]))

    if order:
        print_table(gates, order, limits)
    for problem in problems:
        print("gate activity: %s" % problem)
    if problems:
        print("gate activity: FAIL, %d problem%s" % (len(problems), "" if len(problems) == 1 else "s"))
        return 1
    print("gate activity: PASS, %d gates within their limits" % len(order))
    return 0


if __name__ == "__main__":
    sys.exit(main())
