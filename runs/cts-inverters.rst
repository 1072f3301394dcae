.. ============================================================================
.. cts-inverters.rst : core_clk tree depth and insertion
.. ============================================================================

=====================================
Run cts-inverters: Clock Tree Depth
=====================================

1 Run
=====

Trees were built on the placed layout of run place-reread with the functional
constraints at ss_100C_1v60 and placement parasitics, clock wires estimated
on met3 and met4. Each setting was built, timed and taken back in one session.
The figures are the network latency that the timer reports (early derate on
the first sink, late derate on the last), before timing repair.

2 Cause
=======

With the tree builder's defaults the trial on the first placement gave 3.71 to
4.06 ns of core_clk insertion. The path to the template's port-1 clock pin
shows why: eight levels of clkbuf_16, several with a fanout of one or two, at
0.35 to 0.55 ns each, and the clock gate after them.

::

  u_tmpl.u_gate1.u_cell/GCLK   sdlclkp_2   arr 3.554
  clkbuf_leaf_7_core_clk/X     clkbuf_16   arr 3.024  fanout 10
  clkbuf_5_16__f_core_clk/X    clkbuf_16   arr 2.493  fanout 3
  clkbuf_4_7_0_core_clk/X      clkbuf_16   arr 2.075  fanout 2
  clkbuf_3_2_0_core_clk/X      clkbuf_16   arr 1.717  fanout 4
  clkbuf_2_0_0_core_clk/X      clkbuf_16   arr 1.221  fanout 3
  clkbuf_1_0_0_core_clk/X      clkbuf_16   arr 0.740  fanout 1
  clkbuf_0_core_clk/X          clkbuf_16   arr 0.383  fanout 1

The depth follows from the 7,733 sinks, not from the distance. Larger
clusters added a level, and a tighter slew aim with buffers only made each
level slower.

3 Settings and result
=====================

The settings tried are compared below (buffer span in um, cluster size and
diameter in um, slew aim in ns).

====================================  ======  =======  ====  ============  ============
Cells                                 Span    Cluster  Slew  First (ns)    Last (ns)
====================================  ======  =======  ====  ============  ============
clkbuf_16, clkbuf_8                   (none)  40, 80   --    3.763         4.388
clkbuf_16                             700     40, 80   --    2.984         3.556
clkbuf_16                             1000    64, 120  --    3.279         3.913
clkbuf_16, clkbuf_8                   1000    30, 60   --    3.478         4.130
clkbuf_16                             700     40, 80   0.3   3.714         4.339
clkbuf_16, clkbuf_8                   500     30, 60   0.2   3.489         4.073
clkinv_16, clkinv_8, clkbuf_16        700     40, 80   0.3   2.856         3.371
clkinv_16, clkinv_8                   700     40, 80   --    2.885         3.343
clkinv_16, clkinv_8, clkbuf_16        900     30, 70   0.4   2.518         3.125
clkinv_16, clkinv_8, clkbuf_16        500     40, 80   0.3   3.375         3.964
====================================  ======  =======  ====  ============  ============

Inverter levels take about 0.3 ns where a clkbuf_16 takes 0.45, so the last
setting was kept in the clock tree stage, with the root on a clkbuf_16 and a
skew limit of 0.3 ns. The macro clock gates stay on the register tree, and the
tree builder feeds them up to 0.6 ns ahead of the registers so that the SRAM
clock pins arrive with their capture registers.

After the tree the project's clock report (placement parasitics, late arrivals
at ss, macro clock pins included) gave the figures below, the same in both
modes.

========  ======  =====  ==============  =============  ========  ==================
Domain    Sinks   SRAM   First (ns)      Last (ns)      Skew      Limits
========  ======  =====  ==============  =============  ========  ==================
core      7,733   18     3.010           3.260          0.250     0.6 / 3.5 ns
tdm       512     0      1.860           2.010          0.150     0.5 / 3.0 ns
apb       89      0      1.580           1.650          0.070     0.5 / 3.0 ns
========  ======  =====  ==============  =============  ========  ==================

With both modes read again after the tree and repaired at ss, tt and ff, the
worst setup slack was 0.64 ns (core_clk, ss) and the worst hold slack 0.15 ns
(ff, the repair's margin). Hold repair added 34 buffers (278 um2), 26 of them
for shift-mode chain links.

4 Checks
========

The clock report was run on the placed layout, which has no tree, and failed
with 45.7 ns of core_clk skew. It also failed on a missing layout. The first
hold table was run on a copy of the tree stage's layout in which one hold
buffer was renamed, and failed on the delay cell that it could not account
for. The table now counts every delay cell but the antenna repeaters as hold
area, because the hold repair also turns port buffers into delay cells; that
version failed on a DEF cut short, which OpenROAD could not read.

5 Open
======

The figures rest on placement parasitics. The routed figures are in the run
records of the routing stage.
