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

4 Follow-up
===========

The worst setup path of the run, the scan link from the pclk lockup latch to
a tdm_bclk flop's SCD pin (-2.34 ns), came from the order of the placement
script. The functional constraints bound the lockup links and the scan ports
by the pins that exist once the chains are stitched, but the script had read
them before stitching, so the bound was missing and the repair sized that
flop up to sedfxtp_4 while chasing the path. The script now reads the
constraints again after stitching (run place-reread). Every clock group then
meets setup, the worst core_clk path keeps 1.00 ns, and the repair adds 411
buffers and resizes 10,083 cells instead of 808 and 10,802.

5 Open
======

The repair put some chain links behind inverter pairs, which the floorplan
check follows. Clock skew is not known yet, so the margin at the tree step
may differ.
