.. ============================================================================
.. cts-trials.rst : core_clk tree read, redesigned and chosen by trial
.. ============================================================================

=====================================
Run cts-trials: core_clk Tree
=====================================

1 The tree of run signoff-2
===========================

The core_clk tree of run signoff-2 reached its sinks at 3.696 to 4.557 ns at
ss on the sign-off parasitics, against an insertion limit of 3.5 ns and a
skew limit of 0.6 ns. scripts/clock_tree_paths.py read the path to the
earliest and the latest sink on that layout. Both paths share the first four
levels, and the table below gives the latest one (u_win1.u_sram/clk0).

=====  ========================  =========  ======  ========  =======  =======  =======
Level  Cell                      Type       Fanout  Load pF   Cell ns  Wire ns  Arrival
=====  ========================  =========  ======  ========  =======  =======  =======
1      clkbuf_0_core_clk         clkbuf_16  1       0.065     0.313    0.006    0.405
2      clkbuf_1_0_0_core_clk     clkinv_8   1       0.105     0.228    0.009    0.639
3      clkbuf_2_0_0_core_clk     clkinv_8   1       0.152     0.302    0.017    0.951
4      clkbuf_3_0_0_core_clk     clkinv_8   3       0.210     0.434    0.010    1.402
5      clkbuf_4_1_0_core_clk     clkinv_16  1       0.091     0.259    0.015    1.670
6      clkbuf_5_2_0_core_clk     clkbuf_16  1       0.178     0.446    0.025    2.130
7      clkbuf_6_2_0_core_clk     clkinv_8   2       0.206     0.439    0.013    2.595
8      clkbuf_7_3_0_core_clk     clkinv_16  5       0.423     0.508    0.017    3.117
9      clkbuf_8_13__f_core_clk   clkinv_16  18      0.638     0.711    0.037    3.844
10     clkbuf_leaf_323_core_clk  clkinv_8   1       0.005     0.206    0.000    4.087
11     u_win1.u_gate0.u_cell     sdlclkp_1  1       0.021     0.467    0.002    4.555
=====  ========================  =========  ======  ========  =======  =======  =======

The cells take 4.31 ns of the path and the wires 0.15 ns, over 5.7 mm of
routed clock wire for a sink 2.3 mm from the pin. The tree is slow because
of its depth and of weak, heavily loaded levels (clkinv_8 on the trunk,
clkinv_16 driving 0.4 to 0.64 pF), and not because of wire resistance. The
earliest path (u_hist4.u_sram/clk1, 3.696 ns) has ten levels.

The same tree was timed on estimates from the kit's maximum extraction rules
at the tree stage. It read 3.71 to 4.00 ns at the flip-flops, 0.26 to
0.48 ns (mean 0.35 ns) earlier than sign-off read the routed layout. The
tree builder's own report, on the platform's layer values, had given 3.37 to
3.65 ns. On the routed layout itself the estimate reads 0.15 ns early on
average, so about 0.2 ns of the gap comes from the stages after the tree.

2 Changes
=========

- Every stage estimates its wires from the maximum extraction rules, which
  sign-off reads at ss (setup.tcl).
- The SRAM clock gates are moved next to their macro clock pins, sized to
  sdlclkp_4 and kept from later resizing, so that the long wire of each
  macro branch is driven by a tree cell (clock.tcl).
- The tree is built from clkbuf_16, clkinv_16 and inv_16 with sink clusters
  of 150 um. inv_16 drives 0.2 pF at ss in about two thirds of the time of
  clkinv_16.
- The builder's result moves by up to 0.6 ns with the root cell, the cluster
  span and the buffer distance on one placement, and the best setting differs
  between placements. The stage therefore builds four candidates in trials,
  times each at ss, and keeps the one with the earliest latest sink among
  those with at most 0.45 ns of skew.

3 Trials
========

The trials below were built by the tree stage on the placement of the run
after the floorplan change (commit of this record), timed at ss on the
maximum-rule estimates with derates, before timing repair.

===========  ============  ==========  ====================
Root cell    Cluster span  Buffer gap  core_clk sinks (ns)
===========  ============  ==========  ====================
inv_16       150 um        900 um      2.438 to 2.879
clkbuf_16    150 um        900 um      2.757 to 3.213
inv_16       120 um        900 um      2.402 to 2.906
inv_16       150 um        700 um      3.038 to 3.572
===========  ============  ==========  ====================

Other settings tried on the placements of this series and not kept, each
with clkbuf_16 at the root: clusters of 120 um (2.94 to 3.47 ns), a 700 um
buffer gap (2.86 to 3.53 ns), clusters of 50 sinks driven by inv_16 (3.18 to
3.90 ns), inv_12 added to the cell list, a slew aim of 0.3 ns, and the
double-width rule on every level (no change). Two trees of our own were also
built and timed on the earlier placement: a trunk of three clkbuf_16 from the
pin to the sinks' centre with the builder below it (3.47 to 4.13 ns at the
flip-flops), and a binary tree of clkbuf_16 to 16 taps of about 480 sinks,
each tap with a tree of the builder's (3.75 to 4.18 ns). Both were slower,
because each clkbuf_16 level costs 0.35 to 0.45 ns at ss and the builder's
own levels below the taps were no shallower.

4 Edges at the register clock pins
==================================

Sign-off holds register clock pins to 150 ps of slew at tt. The kept tree of
run signoff-3 reached 156 ps at 74 pins (0.238 to 0.247 ns at ss, on a few
leaf nets). Five ways to sharpen them were timed at the tree stage on the
same placement, against the kept tree's 2.438 to 2.879 ns and 0.258 ns of
slew (estimates at ss):

======================================================  ===============  =========
Change                                                  Sinks (ns)       Slew (ns)
======================================================  ===============  =========
slew aim 0.22 ns, 150 um clusters                       2.600 to 3.005   0.219
slew aim 0.22 ns, 120 um clusters                       2.536 to 3.044   0.209
every leaf over 0.215 ns split (154 leaves)             2.450 to 3.045   0.216
clkinv_16 swapped for inv_16, clkbuf_16 for buf_16      2.414 to 2.977   0.259
the builder's own tree repair with a 0.22 ns aim        no change        0.258
======================================================  ===============  =========

Each sharper tree cost 0.13 to 0.17 ns of insertion. The routed repair
stage therefore splits only the leaves whose clock pins pass 0.22 ns at ss
on the extracted wires, with a copy of the leaf driver on the same input,
which keeps the tree's depth.

5 Not checked here
==================

The figures above are estimates at the tree stage. The routed figures and
the sign-off clock report are in the record of the sign-off run.
