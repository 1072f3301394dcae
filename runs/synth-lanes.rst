.. ============================================================================
.. synth-lanes.rst : first full synthesis at four and five lanes
.. ============================================================================

=====================================
Run synth-l4 and synth-l5: Lane Count
=====================================

1 Run
=====

The complete RTL at commit 4621ec4 was synthesized flat at the slow corner
(ss_100C_1v60) with the functional constraints, once with LANES = 4
(synth-l4) and once with LANES = 5 (synth-l5). Registers keep their RTL names
and polarity. The run takes about 10 s of CPU on 8 threads. The synth-l4
netlist is the shared ``build/springsnail_upt/1_synth.v``.

2 Results
=========

The cell counts include the nine SRAM macros. Standard-cell area leaves out
the macros' 1,904,065 um2.

==========================  ===========  ===========
Figure                      synth-l4     synth-l5
==========================  ===========  ===========
Cells                       31,431       33,473
Flip-flops and clock gates  7,972        8,332
Standard-cell area (um2)    376,984      399,392
Worst slack, estimate (ns)  +0.231       +0.237
Worst slack, ideal (ns)     -9.912       -5.161
==========================  ===========  ===========

The fifth lane adds 2,042 cells, against about 3,100 in the size estimate.
The synth-l4 netlist placed at 37,074 cells (place-synth1). If the fifth lane
grows by the same share in layout, synth-l5 places at about 39,200 cells,
which is nearer the planned 40,000, so LANES = 5 meets the sizing rule of the
specification. That figure is an extrapolation and was not placed.

3 Worst paths
=============

The estimate of the layout counts the buffers left to layout and a clock tree
of about 1.0 ns, and meets core_clk in both runs:

  [FLOW-040] 31511 cells, 7954 of them registers, area 2281048.8; the clock
  of 11.63 ns is met with 0.23 ns to spare, by an estimate of the layout

The worst register paths of that estimate are listed below.

========  =============================================  ==============================================  ==========
Run       Start                                          End                                             Slack (ns)
========  =============================================  ==============================================  ==========
synth-l4  u_corr_bank.g_lane[1].u_lane.product_first     u_corr_bank.g_lane[1].u_lane.acc_q[39]          0.231
synth-l4  u_corr_bank.g_lane[2].u_lane.product_first     u_corr_bank.g_lane[2].u_lane.acc_i[39]          0.284
synth-l4  u_corr_bank.lane_tmpl[1][18]                   u_corr_bank.g_lane[1].u_lane.half_i_low[23]     0.300
synth-l4  u_corr_bank.g_lane[3].u_lane.half_i_high[0]    u_corr_bank.g_lane[3].u_lane.product_i[30]      0.303
synth-l5  u_solver.delta[0][0]                           u_solver.position[0][11]                        0.237
synth-l5  u_corr_bank.g_lane[3].u_lane.product_first     u_corr_bank.g_lane[3].u_lane.acc_q[39]          0.239
========  =============================================  ==============================================  ==========

The accumulator loop is the 40-bit add with its clear select, as planned. The
ideal-clock figures in the table above leave the high-fanout enables
unbuffered (163 nets of up to 321 pins, FLOW-045), so the worst of them,
u_solver.tag_dst[4][4] to the enable pins of u_solver.det, shows -9.9 ns
through one nor4b_1 that layout is to buffer. The APB inputs keep 7.0 ns and
the APB outputs 9.5 ns of the estimate's slack.

4 Checks
========

The equivalence check proved the synth-l4 netlist equal to the RTL in 18 s:

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0; the run starts from a reset

The synth-l5 netlist was proved equal in 17 s. Each check of the recipes
was also run on a bad input and failed, as listed below.

==========================================  =============================================
Bad input                                   Result
==========================================  =============================================
synth-l4 netlist with the D pin of the      NOT-EQUIVALENT (exit 1) after 70 s, make
pready register tied to 0                   target failed
SRAM Liberty without the 0.04 ns limit      view recipe failed: no 0.04 ns pin limit to
                                            remove
SRAM LEF with its input pins spelled apart  view recipe failed: no input pin found
placed netlist whose scan_out declaration   recipe failed: scan_out left in the copy
the strip does not match
==========================================  =============================================

The sign-off early check on the synth-l4 netlist passed its sdc, constrained
and exceptions checks in both modes (SIGNOFF PARTIAL), and so did the run on
the placed and stitched layout of place-synth1.

5 Open
======

The synth-l5 netlist was not placed. Hold is not timed in
synthesis. The worst paths above rest on the synthesis estimate, not on a
placed layout with extracted wires.
