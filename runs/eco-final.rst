.. ============================================================================
.. eco-final.rst : routed repair of slew, load and timing
.. ============================================================================

=====================================
Run eco-final: Routed Repair
=====================================

1 Run
=====

The ECO stage reads the routed layout, repairs slew, load, setup and hold on
extracted wires, routes the changed nets and extracts again, and undoes a
round that makes things worse. The finishing stage then adds fillers and
writes 6_final. Each result was taken through the sign-off command with the
slack, electrical and clocks groups only. The tree and routing stages are
those of run route-v3, with port buffers added before the tree and a second
antenna repair on the detailed routes.

2 Failing checks and fixes
==========================

The routed layout of run route-v3 failed the electrical check with 2,986 pins
over the 1.5 ns slew limit at ss and 999 over their load limit, and one
setup path missed by 0.126 ns. Four ECO runs followed.

- With the platform's nominal extraction rules the repair reported no pin
  over a limit, but sign-off, which extracts with the kit's maximum rules at
  ss, still found 423 slew and 25 load misses. The stage now extracts with
  the maximum rules, which cleared the load misses.
- The 212 slew misses left all lay on one tree:

  ::

    fail slew/func/ss_100C_1v60: 212 pins over; worst rebuffer328/A 3.215 ns (at most 1.5)

  Tracing rebuffer381, which drives rebuffer328, back through seven buffers
  ends at the scan_en port. scan_en and test_mode are held by case analysis
  in both modes, so the timer gives their nets no slew and no repair sees
  them. Repairing them with their ports included, but under case analysis,
  changed nothing (206 pins, 3.35 ns).
- The stage now lifts the case analysis of scan_en and test_mode for one
  repair of their nets, sets it again and routes the changed nets before the
  routed repair. That repair found 54 slew and 59 load misses and added 267
  buffers.

3 Result
========

The sign-off figures of the last run are listed below for each mode and
corner, in ns.

=======  ============  =============  ============
Mode     Corner        Worst setup    Worst hold
=======  ============  =============  ============
func     ss_100C_1v60  +0.321         +0.485
func     tt_025C_1v80  +3.095         +0.239
func     ff_n40C_1v95  +3.856         +0.137
shift    ss_100C_1v60  +5.535         +0.606
shift    tt_025C_1v80  +8.480         +0.264
shift    ff_n40C_1v95  +9.782         +0.137
=======  ============  =============  ============

The slack, electrical and clocks groups passed (45, 19 and 16 items). The
project's clock report on the sign-off parasitics gave the figures below, the
same in both modes.

==========  ============  ===========  ==========  ===================
Clock       First (ns)    Last (ns)    Skew (ns)   Limit skew / insert
==========  ============  ===========  ==========  ===================
core_clk    2.900         3.441        0.542       0.6 / 3.5 ns
tdm_bclk    1.822         2.006        0.184       0.5 / 3.0 ns
pclk        1.433         1.525        0.092       0.5 / 3.0 ns
==========  ============  ===========  ==========  ===================

The routed repair widened core_clk from 2.902 to 3.408 ns (run eco-max) to
2.900 to 3.441 ns, which leaves 0.06 ns of each limit.

The hold table, on the same parasitics, counted the buffers below, each at the
corner, mode and domain pair where hold through it is tightest.

======  ======  ==============  ======  =========
Corner  Mode    Pair            Cells   um2
======  ======  ==============  ======  =========
ff      func    apb to apb      1       3.8
ff      func    core to core    26      102.6
ff      shift   core to core    32      317.8
total                           59      424.2
======  ======  ==============  ======  =========

That is 0.08% of the 543,688 um2 of standard cells, against 8%. The final
layout has 44,765 cells without taps and fillers.

4 Open
======

The router leaves 8 markers, all shorts on met3 at the five TDM pins, where
the pins end on the notch edge and tdm_rst_n shares the next pin's opening of
the keep-out. One net breaks an antenna rule. Neither the routing, antenna,
drc nor lvs checks were run here, and the whole sign-off was not run. The SRAM
Liberty is typical only, so every figure at a macro pin is an estimate.
