.. ============================================================================
.. signoff-13.rst : first full sign-off of the release 1.3 layout
.. ============================================================================

==================================
Run signoff-13: Release 1.3 Layout
==================================

1 Run
=====

``make signoff`` on the layout of commit 7dae586 (the gated RTL, the leaf
pairs of the tree stage and the antenna stage), in the working build with
8 jobs. The sign-off passed 31 checks in both modes at every corner, the
power goal, the frozen table, the faults (24 of 24) and the mutants
included, and failed only its record, whose figures were those of release
1.2. The figures were then recorded by ``signoff run --only
size,placement,routing,slack,exceptions,constrained,power,record --record``
on the same layout. Every own check passed: clock report, hold table, scan
flush through all eight chains, four-state reset check, floorplan rules on
the placed and routed layouts, utilization and supply current.

::

  PASS  frozen       7 of 7 items passed, 237 s
  PASS  antenna      1 of 1 items passed, 268 s
  PASS  power        5 of 5 items passed, 906 s
  PASS  rtl          7 of 7 items passed, 1210 s
  PASS  mutants      2 of 2 items passed, 1820 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       24 of 24 items passed, 294 s
  figures: ... power_mw=63.645 period_ns=11.626 setup_slack_ns=0.4229 hold_slack_ns=0.14385

The first run of the same layout (without the antenna stage and with the
report FIFO's entries in one array) failed the RTL check on a memory
written on sixteen clocks, which the mutant proofs could not model either
(22 of 30 caught), and the antenna check on one SRAM address pin. Both were
mended at their cause (commits 2e18162, 7dae586).

2 Against release 1.2
=====================

The table compares the run with release 1.2 (run signoff-eco). Power by
class and unit comes from the sign-off's instance table, grouped by ``make
power-groups`` (scripts/power_groups.py).

==================================  ==================  ==================
Figure                              Release 1.2         Release 1.3
==================================  ==================  ==================
Power on the workload               96.99 mW            63.64 mW (-34.4%)
Clock network                       23.51 mW            13.75 mW
Registers                           34.32 mW            10.07 mW
Combinational                       10.26 mW            10.93 mW
Macros (27.0 mW allowance in both)  28.90 mW            28.90 mW
Report FIFO, total                  6.56 mW             0.06 mW
Solver, total                       7.03 mW             0.31 mW
Correlation bank, total             9.30 mW             5.86 mW
Detector, register unit, picker     3.21, 2.59, 1.97    1.04, 0.18, 0.20
Register clock gates                18 sdlclkp_4        1,144 sdlclkp_4
                                    (0.05 mW)           (3.34 mW)
Clock buffers and inverters         664 clkbuf_16,      92 clkbuf_16, 400
                                    36 clkinv_16,       clkbuf_8, 956
                                    48 inv_16           clkbuf_4, 88
                                                        clkinv_16, 31 inv_16
core_clk sinks behind a gate        18 (SRAM pins)      7,012 of 7,739
Setup at ss, func / shift           +1.025 / +6.904 ns  +0.423 / +5.763 ns
Hold, worst (ff, func / shift)      +0.159 ns           +0.144 / +0.156 ns
core_clk at ss, skew                2.593 - 2.879 ns,   2.897 - 3.264 ns,
                                    0.287 ns            0.367 ns
tdm_bclk, pclk at ss                1.023 - 1.121,      1.086 - 1.193,
                                    0.745 - 0.758 ns    0.772 - 0.785 ns
Clock-pin slew at tt                104 ps              121 ps
Hold buffers                        29 cells, 0.05%     57 cells, 0.07%
Static IR drop, worst rail          0.92%               0.59%
Placed cells, cell area             45,553, 550,938     48,983, 593,061
                                    um2                 um2
Routed wire                         5.65 m              6.14 m
Route-stage overflow at 80%         988 edges,          2,815 edges,
of the tracks                       1,017 tracks        3,046 tracks
==================================  ==================  ==================

The registers' power fell by 24.2 mW and the clock network's by 9.8 mW.
The report FIFO and the solver, idle almost the whole workload, fell to
under 0.4 mW each; the correlation bank keeps 5.9 mW because its lanes run
in half of the workload's cycles. The gates cost 3.3 mW, mostly the clock
pins of closed gates, and the tree 0.35 ns of insertion for the gate ahead
of each leaf. Setup slack fell to +0.423 ns at ss.

3 Open
======

The route stage's global route leaves more edges over the 80% planning
capacity than release 1.2 (met2 1,618 and met4 1,379 tracks, at most five
tracks an edge, tightest at (1656, 442) um in the lower band), with every
edge within the full track count, no overflow at placement and no marker
after detailed routing. The leaf pairs add 1,126 gate copies and 1,356
small clock buffers, where 572 clkbuf_16 leaves went, and the routed wire
grew by 0.49 m. The row route_overflow_planned stays open with the new figure.
