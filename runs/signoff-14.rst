.. ============================================================================
.. signoff-14.rst : sign-off of the first layout at 98.304 MHz
.. ============================================================================

=========================================
Run signoff-14: Sign-off at 98.304 MHz
=========================================

1 Run
=====

The layout of run place-98m was built to GDS at commit 08865aa with ``make
final`` on 8 threads (7 minutes) and signed off with ``make signoff``, which
runs the sign-off command in both modes at every corner and then the
project's own checks. The RTL is release 1.3's. The flow's last report of
the routed database gave +0.383 ns of setup and +0.142 ns of hold on the
kit's maximum rules, so the ECO stage had no path to repair.

Every check of the sign-off passed but the record, which compares the
figures with those recorded for release 1.3:

.. code-block:: text

   FAIL  record       16 of 21 items passed, 0 s
           fail period_ns: 10.172, recorded as 11.626 (within 0.233)
           fail power_mw: 65.861, recorded as 63.645 (within 1.27)
           fail synth_cells: 34915, recorded as 33695 (within 674)
   SIGNOFF FAIL springsnail_upt (not signed off): 31 passed; failed: record

The figures were then recorded by a partial run with ``--record`` (size,
placement, routing, slack, exceptions, constrained, power and record), as
for release 1.3. Its power check gave the same 65.861 mW. The own checks
all passed (clock report, hold table, scan flush through all eight chains,
four-state reset check, floorplan rules on the placed and routed layouts,
utilization and supply current). During them the flow ran its tree, route
and final stages again, because the environment constraints had changed in
their text and not in their effect, and wrote a final DEF identical byte
for byte (sha256 0251131a...).

2 Against release 1.3
=====================

The table compares the figures with those of run signoff-13 (release 1.3,
11.6257 ns). Power is the sign-off's on the workload at each release's own
period. Figures that rest on an SRAM pin use the typical-only Liberty and
are estimates.

===================================  =====================  =====================
Figure                               Release 1.3            Release 1.4
===================================  =====================  =====================
core_clk period                      11.6257 ns             10.1725 ns
Setup at ss, func / shift            +0.423 / +5.763 ns     +0.440 / +5.869 ns
Worst setup path                     picker rise_right to   register unit
                                     curvature              access_addr to
                                                            ack_rdata
Recovery at ss (reset release)       +3.421 ns              +0.650 ns
Hold at ff, func / shift             +0.144 / +0.156 ns     +0.147 / +0.147 ns
Hold at tt, ss (func)                +0.230, +0.459 ns      +0.278, +0.524 ns
Endpoints under 1.0 ns at ss         209                    387
Power on the workload                63.64 mW               65.86 mW
Clock network                        13.75 mW               15.31 mW
Registers                            10.07 mW               10.43 mW
Combinational                        10.93 mW               11.22 mW
Macros (with 27.0 mW allowance)      28.90 mW               28.91 mW
core_clk at ss, skew                 2.897 - 3.264 ns,      3.012 - 3.322 ns,
                                     0.366 ns               0.309 ns
tdm_bclk at ss, skew                 1.086 - 1.193 ns       1.107 - 1.210 ns
pclk at ss, skew                     0.772 - 0.785 ns       1.024 - 1.073 ns
Register clock-pin slew at tt        121 ps                 119 ps
Port skew (worst)                    0.105 ns               0.058 ns
Hold buffers                         57 cells, 404.1 um2,   33 cells, 292.8 um2,
                                     0.07%                  0.05%
Static IR drop, worst rail           0.59%                  0.66%
Cells synthesized, final             33,695, 48,983         34,915, 50,088
Cell area                            593,061 um2            593,405 um2
Routed wire                          6.14 m                 5.94 m
Route-stage overflow at 80%          2,815 edges,           2,664 edges,
                                     3,046 tracks           3,530 tracks
Coverage, lines and branches         98.31%, 94.27%         98.18%, 94.01%
Mutants, all and control             26 of 30, 18 of 20     26 of 30, 18 of 20
===================================  =====================  =====================

The endpoints under 1.0 ns of setup slack at ss are listed below by unit,
each release at its own period.

========================  ===========  ===========  =================
Unit                      Release 1.3  Release 1.4  Worst, release 1.4
========================  ===========  ===========  =================
Correlation lanes         163          242          0.570 ns
Solver                    22           59           0.714 ns
Picker                    10           41           0.550 ns
Register unit             0            27           0.440 ns
Detector                  10           9            0.769 ns
Scheduler                 4            7            0.865 ns
Correlation bank          0            2            0.761 ns
========================  ===========  ===========  =================

Power by unit and cell came from ``make power-groups`` with release 1.3's
run before and this run after. The clock network rose by 1.57 mW, 1.25 mW of
it in the tree cells (41 more clkbuf_16 leaves, 0.75 mW) and 0.32 mW in the
gate copies, because the same tree switches 14% more often. The flops of
every unit stayed within 0.1 mW, since the work per sample is the same and
their gates open less often per cycle.

=========  ==============  ==============
Tree cell  Release 1.3     Release 1.4
=========  ==============  ==============
clkinv_16  88, 5.565 mW    80, 5.685 mW
inv_16     31, 0.489 mW    39, 0.605 mW
clkbuf_16  92, 0.406 mW    133, 1.150 mW
clkbuf_8   400, 1.782 mW   360, 1.841 mW
clkbuf_4   956, 2.160 mW   946, 2.364 mW
sdlclkp    1,144, 3.34 mW  1,116, 3.67 mW
=========  ==============  ==============

3 Notes
=======

The least slack of the layout is the recovery check of the core reset's
release, which the repairs buffer as a string of 35 cells (Floorplan and
Clocking document, section 6.3). The route stage's overflow against its
planning capacity has fewer edges and more tracks than in release 1.3, in
the same band of the lower region; detailed routing ended without a marker.
The bench's twelve runs took 84.6 s in all on a machine at a load average of
about 13, which the check notes against its 40 s guidance.
