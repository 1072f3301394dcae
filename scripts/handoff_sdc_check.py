#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc_check.py : hand-off SDC timed on the netlist and SPEF
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "handoff_sta.tcl")

# Commands that a stand-alone SDC may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "group_path", "set_units",
}

# Warnings of the timing session that say nothing about the constraints:
# 1010 is printed for every pair of asynchronous clocks, whose crossings the
# SDC bounds by set_max_delay.
HARMLESS = {"1010"}


def stand_alone(path):
    """Lines of the SDC that are not plain SDC commands."""
    faults = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"statement {number}: '{command}' is not an SDC command")
        if re.search(r"/opt/|\bsource\b|\.sdc\b|\.tcl\b|\$::env", line):
            faults.append(f"statement {number}: names a file or the environment: {line[:80]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off SDC of one mode at one corner and compare with sign-off")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run of the same layout")
    parser.add_argument("--tolerance-ns", type=float, default=0.020)
    parser.add_argument("--label", default="handoff", help="name of the parasitics in the work files and the verdict")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    scene = f"{args.mode}_{args.corner}"
    tag = f"{scene}_{args.label}"
    print(f"sdc check: {args.sdc} on {args.netlist} with {args.spef}")
    failures = stand_alone(args.sdc)

    # Sign-off figures
    if not os.path.isfile(args.signoff_report):
        print(f"sdc check {scene} {args.label}: FAIL, no sign-off report '{args.signoff_report}'")
        return 1
    with open(args.signoff_report) as handle:
        signoff = json.load(handle)["figures"]
    reference = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{scene}_ns"
        if key not in signoff:
            failures.append(f"{args.signoff_report}: no figure {key}")
        else:
            reference[check] = float(signoff[key])

    # Timing session
    figures_path = os.path.join(args.work, f"slack_{tag}.txt")
    log_path = os.path.join(args.work, f"slack_{tag}.log")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    environment = dict(os.environ, NETLIST=args.netlist, SPEF=args.spef, SDC=args.sdc, CELL_LIB=args.cell_lib,
                       MACRO_LIBS=" ".join(args.macro_lib), FIGURES=figures_path, FIGURES_KIND="slack")
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_splash", "-exit", SESSION], env=environment, stdout=log,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    with open(log_path) as handle:
        log_lines = handle.read().split("\n")
    if status != 0 or "handoff_sta: done" not in log_lines:
        print("\n".join(log_lines[-20:]))
        print(f"sdc check {scene} {args.label}: FAIL, the timing session ended with {status} ({log_path})")
        return 1

    # Messages while the SDC was read and timed
    for line in log_lines:
        match = re.match(r"(Warning|Error)( \d+)?:", line)
        if match and (match.group(2) or "").strip() not in HARMLESS:
            failures.append(f"session: {line.strip()[:160]}")

    # Slack and endpoints
    slack, estimates, open_ends, bounded, listed = {}, set(), [], 0, None
    with open(figures_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "slack":
                slack[fields[1]] = float(fields[2])
                if "estimate" in fields[3:]:
                    estimates.add(fields[1])
            elif fields[0] == "check_setup_lines":
                listed = int(fields[1])
            elif fields[0] == "unconstrained":
                if fields[2] == "bounded":
                    bounded += 1
                else:
                    open_ends.append(fields[1])
            else:
                failures.append(f"{figures_path}: unread line: {line.strip()}")
    if listed is None:
        failures.append("no check_setup result in the figures")
    for name in open_ends:
        failures.append(f"unconstrained endpoint {name}")
    if bounded:
        print(f"  {bounded} endpoints that check_setup lists are bounded by a set_max_delay from a port")

    for check in ("setup", "hold"):
        if check not in slack:
            failures.append(f"no worst {check} slack in the figures")
            continue
        if check not in reference:
            continue
        difference = slack[check] - reference[check]
        note = " (estimate: the path passes an SRAM pin)" if check in estimates else ""
        print(f"  worst {check} slack {slack[check]:.4f} ns, sign-off {reference[check]:.4f} ns, "
              f"difference {difference * 1000:+.1f} ps{note}")
        if abs(difference) > args.tolerance_ns:
            failures.append(f"worst {check} slack {slack[check]:.4f} ns is {difference * 1000:+.1f} ps from sign-off's "
                            f"{reference[check]:.4f} ns")

    for line in failures[:40]:
        print(f"  FAIL {line}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"sdc check {scene} {args.label}: {verdict} ({len(failures)} faults, tolerance {args.tolerance_ns * 1000:.0f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
