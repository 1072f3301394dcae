.. ============================================================================
.. signoff-4.rst : whole sign-off of the redesigned tree, SIGNOFF PASS
.. ============================================================================

=====================================
Run signoff-4: Whole Sign-off
=====================================

1 Run
=====

The whole sign-off ran with eight jobs on the layout of commit 43674e3 in
30 minutes, with ``--record``, and ended in SIGNOFF PASS. The layout comes
from the flow of release 1.0: estimates from the maximum extraction rules
at every stage, scan_en and test_mode trees at placement, the trial-built
core_clk tree, TDM pins across the keep-out, and the routed repair with the
held scan-tree step and the leaf split.

::

  PASS  electrical   19 of 19 items passed, 484 s
  PASS  slack        45 of 45 items passed, 488 s
  PASS  clocks       16 of 16 items passed, 665 s
  PASS  drc          3 of 3 items passed, 1800 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS springsnail_upt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Before and after
==================

The figures below compare run signoff-2 (layout of commit fe47493) with this
run. Clock figures are from scripts/clock_tree_report.py on the run's
parasitics at ss.

==========================================  ====================  ====================
Item                                        signoff-2             signoff-4
==========================================  ====================  ====================
core_clk insertion at ss                    3.696 to 4.557 ns     3.009 to 3.461 ns
core_clk skew at ss                         0.861 ns              0.452 ns
core_clk levels to the latest sink          11                    8
Clock-pin slew at tt, worst                 met                   met (74 pins at up
                                                                  to 156 ps in
                                                                  signoff-3)
Scan-enable pins over 1.5 ns at ss          7 (1.508 ns)          0
TDM wires inside the keep-out               5 jogs of 0.7 um      none
Setup at ss, func / shift                   +0.384 / +5.293 ns    +0.679 / +5.308 ns
Hold, worst (ff)                            +0.141 ns             +0.126 ns
Hold buffers                                91 cells, 0.12%       38 cells, 0.06%
Cells placed and routed                     44,713                46,472
Power                                       94.6 mW               93.9 mW
IR drop VDD / VSS                           0.93% / 0.87%         0.92% / 0.86%
Verdict                                     SIGNOFF OPEN          SIGNOFF PASS
==========================================  ====================  ====================

3 Own checks
============

On the same layout the clock report (above), the hold table (38 cells,
330 um2), the scan flush through all eight chains on 6_final, the four-state
reset check, the floorplan rules on the placed and routed layouts and the
utilization check (45.82% over the L core after placement) pass.

4 Notes and what was not met
============================

- core_clk keeps 0.039 ns of insertion in hand, short of the 0.2 ns aimed
  at. The tree stage estimated 2.879 ns for the kept tree; the routed tree
  read 3.356 ns before the leaf split (run signoff-3) and 3.461 ns after it.
- The bench's runs took 54 s under the sign-off's load, over their 40 s
  budget, which the check notes without failing.
- The sign-off's DRC treats the SRAMs as black boxes and does not check
  density; its routing check skips some LEF58 enclosure rules.
