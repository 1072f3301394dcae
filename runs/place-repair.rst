.. ============================================================================
.. place-repair.rst : setup repair after placement
.. ============================================================================

=====================================
Run place-repair: Repair at Placement
=====================================

1 Run
=====

The run places the first shared netlist (31,431 cells) as place-synth1 did,
and repairs setup timing after the slew and load repair, before detailed
placement. Timing is taken at ss_100C_1v60 with the functional constraints,
their 5% derates and uncertainties, ideal clocks and placement parasitics.

2 Cause
=======

place-synth1 ended with core_clk paths up to 0.55 ns short, all inside the
lanes' two-stage multipliers and the solver's multiplier, for example:

  u_corr_bank.g_lane[1].u_lane.half_q_low[23]$_DFF_P_/D  10.79  11.34  -0.55 (VIOLATED)

Synthesis had estimated 0.21 ns to spare. The scan swap adds the scan mux of
every flop, and the stitched chains load every flop output once more.

3 Result
========

The figures before and after the repair are listed below.

==========================  ============  ============
Figure                      place-synth1  place-repair
==========================  ============  ============
core_clk worst setup (ns)   -0.549        +1.59
Worst setup, all (ns)       -0.549        -2.343
Worst hold (ns)             0.491         0.491
Cell area (um2)             457,590       471,581
Utilization over the L      45.54%        45.81%
Overflow (gcell edges)      6             4
Hotspot                     145%          145%
==========================  ============  ============

The repair sized 9,178 cells up and 1,624 down and added 808 buffers. The
repair was kept, so that the congestion estimate and the chains are judged on
a netlist that meets the core clock.

4 Open
======

The worst setup path of the run is the scan link from the pclk lockup latch
to a tdm_bclk flop's SCD pin (-2.34 ns), timed in functional mode between
asynchronous clocks. The functional constraints bound these links with
set_max_delay through the latches' Q pins, which the early sign-off check
reports as matching no path, so the bound does not apply. The repair sized
that flop up to sedfxtp_4 while chasing the path. The repair also put some
chain links behind inverter pairs, which the floorplan check follows. Clock
skew is not yet known, so the margin at the tree step may differ.
