#!/usr/bin/env python3
# ==============================================================================
# xtalk_hold.py : hold misses under the crosstalk bound, for the repair
# ==============================================================================

import argparse
import glob
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signal_integrity as si

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Delay cells by their delay at ff (faster edge, rounded down) and at ss
# (slower edge, rounded up) with a 5 fF load and a 50 ps input edge, from
# the kit's Liberty (specification, section 12.6)
CELLS = (
    ("sky130_fd_sc_hd__buf_1", 0.06, 0.18),
    ("sky130_fd_sc_hd__clkdlybuf4s15_1", 0.12, 0.35),
    ("sky130_fd_sc_hd__clkdlybuf4s25_1", 0.17, 0.48),
    ("sky130_fd_sc_hd__dlygate4sd3_1", 0.37, 1.15),
)
HOLD_AIM = 0.03
SETUP_KEEP = 0.3


def fail(message):
    print("xtalk_hold: " + message)
    sys.exit(1)


# The layout is extracted as the sign-off extracts it, at its coupling
# threshold of 0.1 fF, one corner a job
def extract(args, folder):
    os.makedirs(folder, exist_ok=True)
    running = []
    for corner in si.CORNERS:
        spef = os.path.join(folder, corner + ".spef")
        env = dict(os.environ, CORNER=corner, THRESHOLD="0.1", SPEF=spef, DEF=args.def_file, VIEWS=args.views)
        log = open(os.path.join(folder, corner + ".log"), "w")
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                   os.path.join(ROOT, "scripts", "extract_fine.tcl")]
        running.append((corner, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log))
    for corner, process, log in running:
        process.wait()
        log.close()
        if process.returncode != 0 or not os.path.exists(os.path.join(folder, corner + ".spef")):
            fail("extraction at %s failed, see %s.log" % (corner, os.path.join(folder, corner)))


def read_endpoints(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "pin\thold_ns\tsetup_ns":
        fail("%s: no header line" % path)
    found = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 3:
            fail("%s: unparsed line: %s" % (path, line))
        found[words[0]] = (float(words[1]), None if words[2] == "-" else float(words[2]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--repairs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    extract(args, os.path.join(args.out, "parasitics"))
    args.spef_dir = os.path.join(args.out, "parasitics")
    args.port_cells = si.port_cells(os.path.join(ROOT, "constraints", "springsnail_upt_env.sdc"))
    os.environ["ENDPOINT_SLACK"] = "%.3f" % HOLD_AIM
    results = si.run_timing(args, args.out)
    problems = []
    rows, couplings = si.judge_timing(results, problems)
    select(args, rows)


def select(args, rows):

    # Worst hold slack of each endpoint over modes and corners, and its setup
    # slack under the bound at ss. A scan input has no setup path in
    # functional mode, and its shift-mode setup is a chain hop with most of
    # the period to spare, so an endpoint without a timed setup slack is
    # repaired.
    hold = {}
    setup = {}
    files = sorted(glob.glob(os.path.join(args.out, "timing", "*_bound_endpoints.tsv")))
    if len(files) != len(si.MODES) * len(si.CORNERS):
        fail("%d endpoint lists in %s, not %d" % (len(files), args.out, len(si.MODES) * len(si.CORNERS)))
    for path in files:
        ss = "_ss_" in os.path.basename(path)
        for pin, (hold_ns, setup_ns) in read_endpoints(path).items():
            hold[pin] = min(hold.get(pin, hold_ns), hold_ns)
            if ss and setup_ns is not None:
                setup[pin] = min(setup.get(pin, setup_ns), setup_ns)

    repaired = []
    left = []
    for pin in sorted(hold, key=lambda name: hold[name]):
        if hold[pin] >= HOLD_AIM:
            continue
        needed = HOLD_AIM - hold[pin]
        choice = next((cell for cell in CELLS if cell[1] >= needed), None)
        if choice is None or (pin in setup and setup[pin] - choice[2] < SETUP_KEEP):
            left.append((pin, hold[pin], setup.get(pin)))
            continue
        repaired.append((pin, choice[0], hold[pin], setup.get(pin)))

    with open(args.repairs + ".part", "w") as writer:
        writer.write("# pin\tcell\thold_ns\tsetup_ss_ns\n")
        for pin, cell, hold_ns, setup_ns in repaired:
            writer.write("%s\t%s\t%.4f\t%s\n" % (pin, cell, hold_ns, "-" if setup_ns is None else "%.4f" % setup_ns))
    os.replace(args.repairs + ".part", args.repairs)

    with open(os.path.join(args.out, "xtalk_hold.rpt"), "w") as report:
        report.write("Hold under the crosstalk bound before the repair, %s\n\n" % args.def_file)
        for row in rows:
            report.write("%-6s %-3s setup %8.3f  hold %8.3f\n" % (row[0], row[1], row[4], row[7]))
        report.write("\n%d endpoints under %.2f ns, %d get a delay cell, %d left\n" % (
            len(repaired) + len(left), HOLD_AIM, len(repaired), len(left)))
        for cell in CELLS:
            report.write("  %-34s %d\n" % (cell[0], sum(1 for row in repaired if row[1] == cell[0])))
        for pin, hold_ns, setup_ns in left:
            report.write("left: %s hold %.4f setup %s\n" % (pin, hold_ns, "-" if setup_ns is None else "%.4f" % setup_ns))
    print("xtalk_hold: %d delay cells, %d endpoints left" % (len(repaired), len(left)))


if __name__ == "__main__":
    main()
