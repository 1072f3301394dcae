.. ============================================================================
.. integration.rst : notes for placing the block in the hub
.. ============================================================================

====================================
Springsnail-UPT Integration Notes
====================================

1 Block
=======

``springsnail_upt`` is one flat hard block on sky130 with the
sky130_fd_sc_hd library and nine SRAM macros, about 40,000 placed cells at
an 86.016 MHz core clock. Its outline is an L that leaves a notch for the
codec's ADC bank. It has three asynchronous clock domains, each with a reset of
its own. All crossings between them lie inside the block, and the hub times
each interface against its clock alone.

The ports, their timing and the register map are given in the Ports and
Registers document. The budgets at the boundary are those of the
specification, section 10.

2 Clocks
========

The block takes three functional clocks and, in scan shift, one test clock
on all three clock pins. None is generated or divided inside, and no clock
leaves the block. The clocks and the limits of their trees inside the block
are given below.

=========  ===========  =====================  ========  ===========  =============
Port       Frequency    Source                 Edge      Skew max     Insertion max
=========  ===========  =====================  ========  ===========  =============
core_clk   86.016 MHz   hub audio PLL          west      0.6 ns       3.5 ns
tdm_bclk   24.576 MHz   codec, with its data   inner     0.5 ns       3.0 ns
pclk       50 MHz       hub peripheral fabric  south     0.5 ns       3.0 ns
=========  ===========  =====================  ========  ===========  =============

``tdm_bclk`` must have a duty cycle of 45 to 55%, because the TDM inputs are
launched on its falling edge and captured on its rising edge. The APB
budgets are met against the mean arrival of ``pclk`` inside the block, and
the TDM and scan budgets against the clock pin. The clock ports are timed as
driven by sky130_fd_sc_hd__clkbuf_4, the other inputs by
sky130_fd_sc_hd__buf_4, and the outputs into 20 fF.

3 Resets
========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its domain. The hub can therefore drive it from
any source without synchronizing it. The resets may be asserted and released in
any order, and may overlap. Each must stay low for at least the length
below, which the specification derives in section 7.4.

==========  ========  ==============
Reset       Domain    Minimum length
==========  ========  ==============
core_rst_n  core_clk  80 ns
tdm_rst_n   tdm_bclk  163 ns
presetn     pclk      80 ns
==========  ========  ==============

A domain leaves reset on the second edge of its clock after its reset port
rises, and a domain whose clock is stopped stays in reset until that clock
runs. A reset of one domain alone is safe at any time. What each one
does, and what the other domains see, is given in the Ports and Registers
document, section 8.

4 Modes
=======

The block has two modes, selected by static levels on ``scan_en`` and
``test_mode``. The constraints and the sign-off configuration use the mode
names below.

======  =======  =========  ===================================================
Mode    scan_en  test_mode  Clocks
======  =======  =========  ===================================================
func    0        0          core_clk, tdm_bclk and pclk, asynchronous
shift   1        1          one 20 MHz scan clock on all three clock pins
======  =======  =========  ===================================================

To enter scan shift, the hub's test controller holds the three reset ports
high, sets ``test_mode`` and ``scan_en`` to 1, and drives its scan clock
onto ``core_clk``, ``tdm_bclk`` and ``pclk``, arriving within 0.3 ns of each
other. ``test_mode`` takes each reset straight from its port, and a reset
port driven low during shift clears its domain. ``scan_en`` makes the
clock gates transparent. The functional inputs must be held still, and the
functional outputs are not meaningful.

The eight chains start at ``scan_in[7:0]`` and end at ``scan_out[7:0]``.
They are stitched by location after placement and may cross clock domains,
with a lockup latch at each crossing. ``scan_in`` and ``scan_out`` are timed
at 40% of the scan period, 20 ns, against the clock pin. Only shift is
constrained as a test mode.

Shift leaves the registers and all nine SRAMs with arbitrary contents,
because the SRAM port enables come from registers that shift. After test,
the hub returns ``scan_en`` and ``test_mode`` to 0, applies all three resets
and loads the template again before functional use.

5 Outline and keep-out
======================

The outline is a rectangle of width W and height H = W / 1.5 less a notch at
its north-east corner, 0.4 W wide and 0.45 H high. Its area is 0.82 W H.
With the origin at the south-west corner the outline runs through (0, 0),
(W, 0), (W, 0.55 H), (0.6 W, 0.55 H), (0.6 W, H) and (0, H). W follows from
the first synthesized area at the starting utilization of 45%, and the
outline is frozen at RTL freeze.

The notch holds the codec's ADC bank. A 10 um keep-out runs inside the block
along both edges of the notch, for the ADC's guard ring. No cell, tap, fill
or power strap of the block enters it, and all layers are blocked there
except met3, on which the five TDM pin wires cross it at right angles.
Elsewhere the standard-cell core is inset 10 um from the outline.

Signals route on met1 to met4, and the power grid uses met1, met4 and met5.
The block therefore takes all layers up to met5, and the hub routes no
signal across it.

6 Pins
======

The pins lie on three edges, as below. Their order and spacing on each edge
are given in the Floorplan and Clocking document, section 4, and their
coordinates come with the LEF abstract of the frozen outline.

==========================  ======  ====  ===========================================
Edge                        Layer   Pins  Place
==========================  ======  ====  ===========================================
west                        met3    2     core_clk and core_rst_n, at the height of
                                          the central region
inner (notch's west side)   met3    5     the TDM pins, near the south end of the
                                          notch
south                       met2    102   APB, irq and scan, between the south
                                          history row and the window macros
==========================  ======  ====  ===========================================

The height of ``core_clk`` is chosen to bring the farthest macro clock pin
nearest, so that the core tree keeps within its insertion limit. The five
TDM pin wires cross the keep-out on met3, and the codec's wires reach them
from the notch.

7 Power
=======

The block has one supply pair, VDD and VSS, at 1.8 V nominal, and the SRAM
supplies (vccd1 and vssd1) are tied to it inside the block. The grid is made
of met1 rails, met4 stripes and met5 straps, as given in the Floorplan and
Clocking document, section 5. The met5 straps are horizontal, lie on the hub's 180 um
pitch and are the block's supply pins.

The hub feeds each strap where it meets the outline. A strap in the lower
band, below the notch, reaches both the west and the east edge and is fed at
both. A strap in the arm, beside the notch, stops at the keep-out and is fed
from the west edge only. The hub's met5 grid must meet the straps on the same
pitch, at the positions given by the LEF abstract.

Static IR drop inside the block is held to 3% per rail from those feed
points, with each SRAM counted at 3 mW on top of its Liberty power. The
drop in the hub up to the feed points adds to this figure, and the hub's
budget must allow for the block's share.

8 Hand-off views
================

The views below are handed over at hub floorplan freeze. The Makefile is to
build them from a clean checkout and the routed layout, and none exists yet
(section 9).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the full layout, with the SRAM macros merged in
   * - LEF abstract
     - the L outline, pins, supply straps and blockages, for the hub
       floorplan
   * - Liberty
     - timing of the ports at ss, tt and ff, for the hub's timing of the
       TDM and APB interfaces
   * - Post-route netlist
     - Verilog of the routed block, scan chains included
   * - SPEF
     - parasitics extracted from the routed layout at each corner
   * - SDC
     - the constraints of the func and shift modes, with the port budgets
   * - Inner-edge pin order
     - the five TDM pins with their coordinates on the notch's west side
   * - Hold-buffer table
     - hold-buffer area by corner, mode and pair of clock domains, macro pins
       included, summing to the sign-off figure

The SRAM Liberty is typical only, and any timing figure that rests on a
macro pin, in the Liberty view and in the sign-off reports, is an estimate.

9 Open items
============

The block is routed and the whole sign-off has run on it (run signoff-2).
It is not signed off: seven scan-enable pins are 8 ps over the 1.5 ns slew
limit, and the core_clk tree has 3.696 to 4.557 ns of insertion and
0.861 ns of skew at ss, against 3.5 and 0.6 ns. The hand-off views are made
by ``make views`` from that layout.

The items below are settled.

- The outline is frozen at W = 3,165 um (H = 2,110 um, notch 1,266 x
  950 um). LANES is 5, so CAPS.LANES reads 5.
- The scan chains are stitched in layout, and ``scan_out`` is tied low in the
  RTL. The shift simulation through all eight chains passes on the routed
  netlist.
