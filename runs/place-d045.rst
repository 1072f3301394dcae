.. ============================================================================
.. place-d045.rst : first placements of the full netlist
.. ============================================================================

=====================================
Run place-d045: Placement Density
=====================================

1 Run
=====

The netlist was synthesized by the project's synthesis script from the RTL at
commit 250b53e (34,259 cells, 8,436 registers, four lanes), into the layout's
own build folder, because the shared synthesized netlist did not exist yet.
The floorplan sized the outline from it at 3,168 by 2,112 um. Placement ran
timing-driven at the slow corner with the functional constraints, then
stitched the scan chains, repaired slew and load, and legalized.

2 Cause
=======

The first placement (place-d055, target density 0.55) packed the logic into
one block of about 1.2 mm2 in the central region and left 74 gcell edges
short of tracks in the global route. The router's summary named one hotspot
at 146% of what detailed routing can fill:

  [INFO GRT-9011] Tightest area (814.2, 1035.0) (841.8, 1062.6) um: 140% of
  what detailed routing can fill; 13.9% of the die is above 100%.

(the line from place-d045). The cells there are the lanes' multipliers
(fa_1, nand2_1, o221ai_1), which carry many pins per unit area. Cells take
only 14% of the free core area, so a lower target density costs little
wire length.

3 Fix and result
================

The target density was lowered to 0.45. A further run with routability-driven
placement left the hotspot where it was and worsened TNS, and one with a free
site beside every full adder (place-fapad) raised the hotspot to 142% and the
core_clk miss to 0.78 ns, so neither was kept.
The figures are compared below.

====================  ===========  ===========  =================
Figure                place-d055   place-d045   place-routability
====================  ===========  ===========  =================
Target density        0.55         0.45         0.45, routability
Overflow (edges)      74           2            3
Hotspot               146%         140%         141%
core_clk worst (ns)   -0.54        -0.49        n/a
Worst setup (ns)      -2.863       -3.025       -3.156
TNS (ns)              -16.505      -13.299      -24.608
Worst hold (ns)       0.322        0.421        0.423
====================  ===========  ===========  =================

4 Checks
========

The floorplan rule check passed on the placed DEF, with eight chains of 1,054
and 1,055 flops and two lockup latches, and utilization over the L core was
45.57%. Each check was also run on a bad copy and failed, as listed below.

==============================================  ====================================
Bad input                                       Result
==============================================  ====================================
a tap and a flop moved into the notch, an arm   FAIL: keep-out instances (2),
met5 strap run 10 um into the keep-out          keep-out supply (1 of 236,103)
one SCD connection moved to SCE, the template   FAIL: orientation, chains (592 flops
macro turned from MX to R0                      outside), chain list
the nine-macro floorplan, no cells              utilization FAIL, 36.72% against 45%
pclk moved east of the windows (first shared    FAIL: pins, pclk not between the
netlist's placement)                            history row and the windows
==============================================  ====================================

5 Open
======

The worst setup slack in every run is the scan link from the pclk lockup
latch to a tdm_bclk flop's SCD pin, timed as a synchronous path between
asynchronous clocks. The bound that the functional constraints give these
links was missing because the script read the constraints before stitching,
which run place-repair records and mends. The core_clk paths at -0.49 ns end
in lane product registers and the solver multiplier, and placement ran no
timing repair then. Detailed routing was not run, so the hotspot's real cost
is not known.
