.. ============================================================================
.. integration.rst : notes for placing the block in the hub
.. ============================================================================

====================================
Springsnail-UPT Integration Notes
====================================

1 Block
=======

``springsnail_upt`` is one flat hard block on sky130 with the
sky130_fd_sc_hd library and nine SRAM macros, about 53,100 placed cells at
a core clock of 86.016 to 98.304 MHz. Its outline is an L that leaves a notch for the
codec's ADC bank. It has three asynchronous clock domains, each with a reset of
its own. All crossings between them lie inside the block, and the hub times
each interface against its clock alone.

The ports, their timing and the register map are given in the Ports and
Registers document. The budgets at the boundary are those of the
Ultrasonic Pen Tracker specification, section 10.

The figures in these notes come from runs signoff-16 and release-1.6 on
the release 1.6 layout, unless a section names another run. Release 1.8,
the hand-off, changes the figures given in sections 16 and 17 and in the
README's table of targets (runs release-1.8 and signoff-18b). Releases 1.3
to 1.6 are new layouts of the same block inside release 1.2's frame
(sections 11 to 14).
Sections 5 and 6 on the outline, keep-out and pins hold for every release
since 1.1.

2 Clocks
========

The hub provides three functional clocks and, in scan shift, one test clock
on all three clock pins. None is generated or divided inside, and no clock
leaves the block. The clocks and the limits of their trees inside the block
are given below.

=============  ===========  =======================  ======  ========  =============
Port           Frequency    Source                   Edge    Skew max  Insertion max
=============  ===========  =======================  ======  ========  =============
core_clk       86.016 to    hub audio PLL            west    0.6 ns    3.30 ns
               98.304 MHz
tdm_bclk       24.576 MHz   codec, with its data     inner   0.5 ns    3.0 ns
pclk           50 MHz       hub peripheral fabric    south   0.5 ns    3.0 ns
scan clock     20 MHz       hub test controller      all     as above  as above
=============  ===========  =======================  ======  ========  =============

``tdm_bclk`` must have a duty cycle of 45 to 55%, because the TDM inputs are
launched on its falling edge and captured on its rising edge. The APB
budgets are met against the mean arrival of ``pclk`` inside the block, and
the TDM and scan budgets against the clock pin. The clock ports are timed as
driven by sky130_fd_sc_hd__clkbuf_4, the other inputs by
sky130_fd_sc_hd__buf_4, and the outputs into 20 fF.

The trees are described, with their measured skew and insertion, in the
Floorplan and Clocking document, section 6. At ss core_clk reaches its sinks
2.967 to 3.252 ns after its port in release 1.8 (run signoff-18b), so
0.048 ns of the 3.30 ns limit is left (release 1.6: 2.899 to 3.288 ns). Most core_clk
registers are clocked through gates from release 1.3, which the hub does not
see.

core_clk may run at 86.016 or at 98.304 MHz, with a 50% duty cycle. The
block is timed at 98.304 MHz, and every cycle count of the Ports and
Registers document holds at both. The bank then takes 70.7% of its cycles
at 86.016 MHz and 61.9% at 98.304 MHz, and the longest solve takes
115.1 us and 100.7 us respectively (section 12). A report follows its
burst's trigger by STOP lags, the pick (about 3,220 cycles) and the solve.

In scan shift the scan clock must reach ``core_clk``, ``tdm_bclk`` and
``pclk`` within 0.3 ns of each other. The shift constraints add that 0.3 ns
to the uncertainty of every path between two of the pins, and the lockup
latches and scan hold rest on it.

3 Resets
========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its domain. The hub can therefore drive it from
any source without synchronizing it. The resets may be asserted and released in
any order, and may overlap. Each must stay low for at least the length
below, which the specification derives in section 7.4. They rest on pclk
and tdm_bclk, so they hold at both core_clk frequencies.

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

From release 1.5 each synchronized reset reaches its registers through a
buffer tree of its own, which the hub does not see. The core reset keeps
4.845 ns of recovery slack at ss and 0.541 ns of removal slack at ff (run
signoff-16, Floorplan and Clocking document, section 6.3).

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
onto the three clock pins as section 2 requires. ``test_mode`` takes each
reset straight from its port, and a reset port driven low during shift
clears its domain. ``scan_en`` makes the clock gates transparent. The
functional inputs must be held still, and the functional outputs are not
meaningful.

The eight chains start at ``scan_in[7:0]`` and end at ``scan_out[7:0]``.
They are stitched by location after placement and may cross clock domains,
with a lockup latch at each crossing. ``scan_in`` and ``scan_out`` are timed
at 40% of the scan period, 20 ns, against the clock pin. Only shift is
constrained as a test mode. Chain 7 alone crosses domains, through two
lockup latches, and the hold at each crossing is given in the Known-Risk
Analyses document, section 4.

Shift leaves the registers and all nine SRAMs with arbitrary contents,
because the SRAM port enables come from registers that shift. After test,
the hub returns ``scan_en`` and ``test_mode`` to 0, applies all three resets
and loads the template again before functional use.

5 Outline, Keep-out and Layers
==============================

The outline is a rectangle of width W and height H = W / 1.5 less a notch at
its north-east corner, 0.4 W wide and 0.45 H high. Its area is 0.82 W H.
With the origin at the south-west corner the outline runs through (0, 0),
(W, 0), (W, 0.55 H), (0.6 W, 0.55 H), (0.6 W, H) and (0, H). The outline is
frozen at W = 3,165 um, so H = 2,110 um and the notch is 1,266 by 950 um,
with its west side at x = 1,899 um from y = 1,160 um to the top edge.

The notch holds the codec's ADC bank. A 10 um keep-out runs inside the block
along both edges of the notch, for the ADC's guard ring. No cell, tap, fill
or power strap of the block enters it, and every layer is blocked there
except met3, which the five TDM pins cross at right angles. No
other wire of the block enters the keep-out. Elsewhere the standard-cell core
is inset 10 um from the outline.

The block uses the layers below.

======  ============================================  ===========================
Layer   Use in the block                              Hub over the block
======  ============================================  ===========================
li1     inside the cells                              blocked
met1    signal, and the cell rows' supply rails       blocked
met2    signal                                        blocked
met3    signal, and the TDM pins                      blocked
met4    signal, and the vertical supply stripes       blocked
met5    the horizontal supply straps (supply pins)    blocked
======  ============================================  ===========================

Signals route on met1 to met4 and the grid uses met4 and met5, so the block
takes every layer up to met5 over the whole L. The LEF abstract blocks li1
to met5 over two rectangles, the lower band from (0, 0) to (3165, 1160) um
and the arm from (0, 1160) to (1899, 2110) um. The hub may therefore route no signal or
supply wire over the block. It reaches the block only at the pins on the
outline, and its met5 grid meets the block's straps at their ends. The notch
is free on every layer for the ADC bank and its wires to the TDM pins.

6 Pins
======

The pins lie on three edges, as below. Their spacing on each edge is given
in the Floorplan and Clocking document, section 4, and their coordinates in
the LEF abstract.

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
nearest, so that the core tree keeps within its insertion limit.

The inner-edge pin order is given below. ``make views`` wrote it with
scripts/pin_order.py from the final DEF of run signoff-5 into the hand-off
as springsnail_upt_inner_pins.txt (run views-5), and the views of release
1.5 are not yet built (run views-1.5). That file gives the x of
the edge and the size of each pin. The notch edge lies at x = 1,899 um, and
each pin is a met3 shape 10.5 um long and 0.3 um wide, from x = 1,888.0 to
1,898.5 um. Its east end stops 0.5 um short of the edge and its west end
lies 1 um inside the core. The pins span the keep-out, and the block's own
wires meet them inside the core. Positions are the pin centres, and the
distance along the notch's west side is measured from its south end at
y = 1,160 um.

=====  ============  =========  =====  ========  ========  ===============
Order  Pin           Direction  Layer  x (um)    y (um)    Along side (um)
=====  ============  =========  =====  ========  ========  ===============
1      tdm_rst_n     input      met3   1893.250  1202.580  42.580
2      tdm_sdata[0]  input      met3   1893.250  1210.740  50.740
3      tdm_bclk      input      met3   1893.250  1218.900  58.900
4      tdm_fsync     input      met3   1893.250  1227.060  67.060
5      tdm_sdata[1]  input      met3   1893.250  1235.220  75.220
=====  ============  =========  =====  ========  ========  ===============

The pins stand on met3 tracks 8.16 um apart. The codec's wires must reach
them on met3 from the notch, in the same order.

7 Power
=======

The block has one supply pair, VDD and VSS, at 1.8 V nominal, and the SRAM
supplies (vccd1 and vssd1) are tied to it inside the block. The grid is made
of met1 rails, met4 stripes and met5 straps, as given in the Floorplan and
Clocking document, section 5. The met5 straps are horizontal, 3.2 um wide,
lie on the hub's 180 um pitch for each net and are the block's supply pins.

The hub must feed each strap where it meets the outline. A strap in the lower
band, below the notch, reaches both the west and the east edge and is fed at
both. A strap in the arm, beside the notch, stops at the keep-out and is fed
from the west edge only. The feed points are listed below, with y the centre
line of the strap. They are the points of the floorplan step's
supply_feeds.txt and of the [power] sources in the sign-off configuration,
which the IR analysis assumed fed at the nominal supply. The short met5
straps over the strips beside the macros also belong to the supply pins in
the abstract, but they stop short of the outline and take no feed.

====  ================  =========  =======================================
Rail  Edge              x (um)     y (um)
====  ================  =========  =======================================
VDD   west              0.000      145.880 to 1945.880 every 180 um, 11
VDD   east              3165.000   145.880 to 1045.880 every 180 um, 6
VSS   west              0.000      55.880 to 2035.880 every 180 um, 12
VSS   east              3165.000   55.880 to 1135.880 every 180 um, 7
====  ================  =========  =======================================

Static IR drop inside the block is held to 3% per rail from those feed
points, with each SRAM counted at 3 mW on top of its Liberty power. The
figures of run signoff-16, on the workload's activity at 98.304 MHz
(67.5 mW in all, 27.0 mW of it the SRAM allowance) and as a share of the
1.8 V supply, are given below.

====  ==========  =======  ==========  ============================================
Rail  Drop (mV)   Drop     Limit       Worst point
====  ==========  =======  ==========  ============================================
VDD   11.5        0.64%    3%          u_tmpl.u_sram, (1588.87, 1292.65) um
VSS   10.2        0.57%    3%          u_tmpl.u_sram, (1588.87, 1292.65) um
====  ==========  =======  ==========  ============================================

The drop in the hub up to the feed points adds to these figures. If the hub
holds the total to 3%, its own share up to the feed points must stay within
2.36% on VDD and 2.43% on VSS. The SRAM power in the analysis is its
typical Liberty figure plus the 3 mW margin, so the drop near the macros is
an estimate.

The sign-off does not measure the current in the grid, so the project's
supply current check reads the currents of its static analysis against the
LEF's DC average limits. The via4 arrays that join the met5 straps to the
SRAMs' met4 supply bars have two cuts each and carry the most against their
limit, 1.85 mA on VDD (u_win1) and 2.58 mA on VSS (u_hist0), 37.1% and 51.9%
of 4.98 mA (run signoff-15; release 1.4: 37.4% and 53.4%). Every other grid
wire and via stays within 28% of its limit. At an activity of 0.2 on every net the same arrays
were estimated at up to 114% on the release 1.0 grid (Design Review, section
2, row G2), so a hub that runs the block at much higher activity than the
workload should add via4 cuts or straps there.

8 Hold Buffers
==============

Hold repair added buffers and delay cells in both modes.
scripts/hold_table.py counts each of them once, at the corner, mode and pair
of clock domains where hold through it is tightest, and marks the pairs
whose endpoint is an SRAM pin. The table below is its output on the layout
of run signoff-16 with that run's parasitics. No hold buffer of that layout
is tightest at an SRAM pin.

======  =====  =========================  =====  =========
Corner  Mode   Pair                       Cells  Area um2
======  =====  =========================  =====  =========
ff      func   core to core               7      26.3
ff      shift  core to core               23     230.2
total                                     30     256.5
======  =====  =========================  =====  =========

The same cells serve both modes, so the total is the figure for each mode:
256.5 um2, 0.04% of the 617,233 um2 of standard cells (taps, fill and antenna
diodes aside), against the limit of 8% (49,379 um2). It is the figure of the
project's own hold-table check on the layout of run signoff-16 (release 1.5:
47 cells, 310.3 um2).

9 Hand-off Views
================

The views below are handed over at hub floorplan freeze. ``make views``
builds them from the routed layout, and the Hand-off Views document lists
the files and the checks made on each.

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
     - Verilog of the routed block, scan chains included, without tap, fill
       and decap cells
   * - Physical netlist
     - Verilog of every cell of the layout, taps and fill included, with the
       supply pins of the cells and SRAMs on VDD and VSS, for the hub's LVS
   * - SPEF
     - parasitics extracted from the routed layout at each corner
   * - SDC
     - the constraints of the func and shift modes, with the port budgets
   * - Inner-edge pin order
     - the five TDM pins with their coordinates on the notch's west side
       (section 6)
   * - Hold-buffer table
     - hold-buffer area by corner, mode and pair of clock domains, macro pins
       included, summing to the sign-off figure (section 8)

The SRAM Liberty is typical only (TT, 1.8 V, 25 C). Every timing figure that
rests on a macro pin, in the Liberty views, in the sign-off reports and in
the Known-Risk Analyses document, is therefore an estimate at the slow and
fast corners. No path between a port and its first or last register passes
a macro, so the port timing that the hub sees does not rest on it.

10 Release 1.2
==============

Release 1.2 adds IRQ_STATUS bit 4 (LOST) and IRQ_ENABLE bit 4, as given in
the Ports and Registers document, and changes nothing else at the ports, in
the register map or in the timing that the hub sees. It is a metal-only
change on the spare cells of release 1.1, planned in the Release 1.2
Metal-Only Change document. The ports, pin shapes and order, outline, cells,
fill, supply grid and met5 are those of release 1.1, so the hub's floorplan,
pin planning and LEF abstract stay valid. The masks that change are mcon,
met1 to met4 and via to via3 (layer comparison of run signoff-eco).

The change uses 28 of the 624 spare logic cells, in 9 of the 52 groups, and
the hand-off spare list marks them as used. 596 spare logic cells and all
52 tie cells stay free for later changes.

The two new flops are spare flops outside the scan chains. The eight chains
keep their flops, their order and their lengths, and the scan flush passes
through all of them on the release 1.2 layout. No chain controls or
observes the new flops, so the stuck-at faults on the 77 pins of the 28
used cells (154 of the block's about 340,000 pin faults, 0.05%) are not
reached by scan patterns and must be covered by functional test. The
simplest such test is the one that the bench runs: with TRACK_CFG.LOST
small, a second fix sets LOST, which is then read, enabled onto ``irq`` and
cleared.

11 Release 1.3
==============

Release 1.3 is a new layout of the block for power, with release 1.2's
change in its RTL. The ports, register map, reset behaviour and port
timing budgets are those of release 1.2. The outline, pin names, layers,
shapes, positions and order, the ports, the macro places and orientations,
and the met5 straps with their via4 cuts are release 1.2's, which the
sign-off's frozen check proves against a frame of release 1.2's final DEF
(signoff/release_1.2_frame.def) in run signoff-13. The hub's floorplan, pin
planning and LEF abstract therefore stay valid. The base layers and every
metal below met5 change.

The core domain's registers are clocked through 1,144 integrated clock gates
(sdlclkp_4), open only when their registers load, and the power on the
workload falls from 96.99 to 63.64 mW. The gates are transparent while
``scan_en`` is 1, so the eight scan chains shift as before, and in capture
they follow their enables, which come from scan flops. A gate whose enable
is stuck at 1 changes only power and is not seen by a functional pattern.

The release has 715 spare cells in 55 groups (7,363.4 um2, 1.24% of the
593,061 um2 of placed cells), none used. The groups follow the new
placement by the same rules as in release 1.1, so their places differ, and
the spare list of release 1.2 with its 28 used cells does not apply to this
layout.

12 Release 1.4
==============

Release 1.4 is a new layout of release 1.3's RTL, timed at 98.304 MHz, so
that one layout serves the hubs that clock core_clk at 86.016 MHz and at
98.304 MHz. The ports, register map, reset behaviour and port timing
budgets are those of release 1.3. The outline, pins and their order, the
ports, the macro places and the met5 straps with their via4 cuts are
release 1.2's, which the sign-off's frozen check proves in run signoff-14,
so the hub's floorplan, pin planning and LEF abstract stay valid. The base
layers and every metal below met5 change.

The figures that follow the clock are given below for the two ends of the
range, on the same layout.

==============================  ==================  ==================
Figure                          86.016 MHz          98.304 MHz
==============================  ==================  ==================
Sample period                   448 cycles          512 cycles
Bank load at L = 5              70.7%               61.9%
Longest solve and report        9,900 cycles,       9,900 cycles,
                                115.1 us            100.7 us
Power on the workload           63.92 mW            65.86 mW
                                (run power-86m)     (run signoff-14)
APB request synchronizer MTBF   10^4.4 years        10^1.7 years
at ss (estimate)
==============================  ==================  ==================

Every other synchronizer keeps 10^6.1 years or more at ss at either clock
(Known-Risk Analyses document, section 6). The request synchronizer's
figure assumes transfers back to back and a first stage at 100 C on slow
silicon. Release 1.4 leaves that synchronizer as it is. Release 1.5 mends
it at both causes (section 13).

The release has 676 spare cells in 52 groups (6,961.7 um2), none used,
placed by the rules of release 1.1 on the new placement.

13 Release 1.5
==============

Release 1.5 is a new layout with one RTL change, timed at 98.304 MHz like
release 1.4. The APB request is carried active low inside the block, so
that its core-side synchronizer has a reset-type first stage, and every
synchronizer's stages stand side by side and are chained as scan
neighbours. Each reset reaches its registers through a buffer tree. The
ports, register map, reset behaviour, port timing budgets, outline, pins
and their order, macro places and the met5 straps with their via4 cuts are
those of release 1.4, which the sign-off's frozen check proves against
release 1.2's frame in run signoff-15. The base layers and every metal
below met5 change.

The specification sets each synchronizer at 10^6 years of MTBF or more and
the block at one failure in 10^5 years or less, at ss and 98.304 MHz with
the highest edge rate that each handshake allows. The MTBF of the
synchronizers that capture on core_clk is given below in years as a power
of ten, at both ends of the clock range (Known-Risk Analyses document,
section 6, run signoff-15). Those that capture on pclk and tdm_bclk keep
10^20 years or more.

==========================  ==================  ==================
Synchronizer                86.016 MHz          98.304 MHz
==========================  ==================  ==================
u_regs.u_req_sync           10.9                7.5
u_sample_fifo.u_state_sync  10.5                7.0
u_core_reset_sync           11.0                7.5
u_sample_fifo.u_write_sync  11.9                8.4
Block, failures a year      5.66e-11            1.56e-7
==========================  ==================  ==================

The figures that follow the clock are given below for the two ends of the
range, on the same layout.

==============================  ==================  ==================
Figure                          86.016 MHz          98.304 MHz
==============================  ==================  ==================
Sample period                   448 cycles          512 cycles
Bank load at L = 5              70.7%               61.9%
Longest solve and report        9,900 cycles,       9,900 cycles,
                                115.1 us            100.7 us
Power on the workload           64.84 mW            66.79 mW
                                (run power-86m-15)  (run signoff-15)
==============================  ==================  ==================

The MTBF figures rest on each first-stage cell as extracted from the kit's
layout and simulated at ss. The Liberty switches that cell 10 to 15% more
slowly at ss, and with tau and the capture window stretched by that ratio,
as a bound on the model, the three weakest captures at 98.304 MHz fall to
10^4.7 to 10^5.7 years.

The release has 637 spare cells in 49 groups (6,560.0 um2), placed by the
rules of release 1.1 on the new placement.

14 Release 1.6
==============

Release 1.6 is a new layout of release 1.5's block in the same frame and at
the same core clock, with the clock and test routing laid out for signal
integrity. The ports, pins, pin order, outline, register map and timing
budgets are unchanged. The clock nets above the leaves, the scan_en and
test_mode trees and the synchronizer nets are routed at three times the
spacing (Floorplan and Clocking document, section 6.4), and every pair of
synchronizer stages stands within 7.3 um.

14.1 Crosstalk at the block's edge
----------------------------------

The hub's wiring can couple to the block's pins and to the short wire from
each pin to its port buffer inside the block. The cells on those wires are
listed below, with the drive resistance of each output's driver from the
Liberty, and the DC noise margins of each input's receiver at ss and ff
(specification, section 12.3). A glitch on an input must stay under its
receiver's margin, and an output's driver holds its pin against the hub's
neighbours with the resistance given.

=================================  ====================  ===================  ====================
Pins                               Cell at the pin       Drive (kohm)         Margin low / high (V)
                                                         ss / ff              ss / ff
=================================  ====================  ===================  ====================
prdata, pready, pslverr, irq,      buf_1 or clkbuf_1     18.2 / 8.6           -
scan_out                           (driver)
paddr, pwdata, pwrite, scan_in     buf_1 and larger      -                    0.665 / 0.795,
                                   (receiver)                                 0.714 / 0.992
psel, tdm_fsync, tdm_sdata,        buf_6 to buf_12       -                    0.654 / 0.802,
test_mode                          (receiver)                                 0.706 / 1.001
scan_en                            inv_8 (receiver)      -                    0.654 / 0.802,
                                                                              0.706 / 1.001
core_clk, tdm_bclk, pclk           inv_16 (receiver)     -                    0.654 / 0.802,
                                                                              0.706 / 1.001
core_rst_n, tdm_rst_n, presetn     clkbuf_1 (receiver)   -                    0.665 / 0.795,
                                                                              0.714 / 0.992
=================================  ====================  ===================  ====================

The constraints drive the inputs with buf_4 (4.2 kohm at ss, 2.0 at ff)
and the clocks with clkbuf_4 (4.5 and 2.2 kohm). The block's own analysis
takes the hub's wiring as quiet, so the hub's check at its edge is its
own.

14.2 Figures
------------

The figures of run signoff-16 are listed below against release 1.5.

===========================  ======================  ======================
Figure                       Release 1.5             Release 1.6
===========================  ======================  ======================
Setup, func / shift          +0.806 / +5.971 ns      +0.604 / +5.827 ns
Hold                         +0.151 ns               +0.152 ns
Setup / hold under the       not checked             -1.769 / -0.093 ns
crosstalk bound
Highest glitch estimate      not checked             0.88 of its margin
core_clk at ss               2.781 to 3.118 ns       2.899 to 3.288 ns
Power on the workload        66.79 mW                67.45 mW
Placed cells, cell area      53,067, 613,438 um2     53,163, 620,264 um2
Wire                         6.41 m                  6.58 m
Synchronizer pair distance   19.3 um at most         7.3 um at most
===========================  ======================  ======================

15 Release 1.7
==============

Release 1.7 is a new layout of release 1.6's block in the same frame and at
the same core clock. The ports, pins, pin order, outline, register map and
port timing budgets are unchanged. Two changes are seen at the block's
edge.

- The register unit answers a register read or write two core_clk cycles
  later than before, because its address decode and its read multiplexer
  each take a registered step of their own (specification, section 7.2).
  An APB transfer to a register takes 7 or 8 pclk cycles from the setup
  phase to ``pready`` after idle and 9 or 10 back to back, one cycle more
  than in release 1.6, and the first transfer after ``presetn`` takes 10 or
  11. Template reads and writes and the 2-cycle refusal during a core reset
  are unchanged (Interface document, section 3.1).
- A scripted stage after the ECO stage puts a delay cell in front of each
  endpoint that misses hold under the crosstalk bound (specification,
  section 12.6). The cells are named ``xtalk_hold_<N>`` in the netlist and
  count as hold buffers.

16 Release 1.8
==============

Release 1.8 is a new layout of release 1.7's block in the same frame and at
the same core clock. The ports, pins, pin order, outline, register map,
register transfer cycles and port timing budgets are unchanged. The
changes seen by firmware are in detection.

- A capture window holds only lags s-255 to s processed since the last
  restart (specification, section 4.4). A burst that would trigger before
  every window is whole does not trigger, so after a restart the first
  trigger comes no earlier than 510 - STOP frames after it, and with STOP
  below L - 1 a burst can trigger later in its main lobe. At the reset
  values PRIME is the longer wait, as before.
- STATUS.ARMED is 0 while the lags held during the last capture wait for
  their copy, about one block round after the pick.
- ``psel`` must be low while ``presetn`` is low, and a transfer cut by
  ``presetn`` is not continued, or the slave executes it again
  (Interface document, section 8.3). ``irq`` follows a write to IRQ_STATUS
  or IRQ_ENABLE up to two pclk cycles after the write completes (section 4
  there).

17 Open Items
=============

The block is signed off. The whole sign-off passed on the release 1.8
layout in both modes at every corner, in a fresh clone and with the release
bars (runs release-1.8 and release-1.8-bars, with the period and power
goals, the frozen table and the faults). The project's own checks pass on
the same layout but two: the specification's windowed crosstalk delay
bound is missed by 3.779 ns of setup at ss and 0.092 ns of hold at ff, and
the glitch estimates of ten scan_en branches at ff lie over their
receivers' margins by up to 16%, while their simulated peaks stay at 0.47
to 0.72 of them, with the wide rule's spacing check failing on five of
those nets (Known-Risk Analyses, section 7.4). The quiet reading that the
sign-off times passes.
The current in the via4 arrays that feed the SRAMs rests on the
typical-only SRAM power and the workload's activity (section 7).

Three points are for the hub to weigh. The crosstalk bound is missed, and
the windowed bound of release 1.7 is the tightest derived. The glitch
estimates at 0.001 fF miss on ten scan_en branches held low at ff, while
their simulated peaks stay far under the margins. The MTBF figures rest on the extracted cells, and the Liberty's
slower model would put three captures under 10^6 years (section 13).

The items below are settled.

- The timing models agree with the block's own timing. The check now reads
  each clock-to-output table at the SDC load plus the pin's own
  capacitance, and the models pass at ss, tt and ff (runs views-libmodel and
  views-5). The Hand-off Views document, section 10, gives the figures.
- core_clk meets its 3.30 ns insertion limit with 0.048 ns in hand at ss
  in release 1.8 (run signoff-18b).
- The outline is frozen at W = 3,165 um (H = 2,110 um, notch 1,266 x
  950 um). LANES is 5, so CAPS.LANES reads 5.
- The scan chains are stitched in layout, and ``scan_out`` is tied low in the
  RTL. The shift simulation through all eight chains passes on the routed
  netlist.
