.. ============================================================================
.. floorplan.rst : floorplan, power grid and clocking of springsnail_upt
.. ============================================================================

======================================
Springsnail-UPT Floorplan and Clocking
======================================

1 Design
========

The block is laid out flat as an L. The six history macros form two rows,
one along the north edge of the arm and one along the south edge, with their
read ports facing the central region between them. The correlation bank and
its scheduler sit in that region near the centroid of the L, and the template
macro stands beside them at the inner corner. The two window macros are
stacked in the lower band, east of the APB pins, with the detector and picker
between them and the bank. The codec's ADC bank occupies the notch, and the
TDM pins enter from the notch's west side into a region at the inner corner
that holds the TDM receiver and the sample FIFO.

The floorplan script finds every object by query: the macros by master and
instance name, the ports by interface, and the outline from the placed area.
The rules that the layout must meet are given in the specification's
Floorplan section, and the figures below are derived from them.

2 Outline
=========

2.1 Arithmetic
--------------

The outline is a rectangle of width W and height W / 1.5 less a north-east
notch of 0.4 W by 0.45 H. The core is inset 10 um from the outer edges, and
its inner edges follow the 10 um keep-out along the notch, so the L core has
the area

  A(W) = (W - 20)(W / 1.5 - 20) - 0.4 W x 0.45 H

in um2, where the notch term already includes the keep-out, since keep-out
and inset are equal. W is the least multiple of 3 um for which cells, taps
and macros fill 45% of A(W). The tap cells stand every 28 um along each row,
one 0.46 um site each, so they take 1.64% of the core outside the macros.

The outline derived from the synthesized netlist is listed below.

=====================================  =====================
Item                                   Value
=====================================  =====================
Standard cells, scan flops included    31,422 cells, 0.427 mm2
Macro area                             1.904 mm2
Outline W x H                          3,147 x 2,098 um
Notch                                  1,259 x 944 um
L core area                            5.309 mm2
Utilization at the floorplan           44.97%
=====================================  =====================

2.2 Core edges and keep-out
---------------------------

The core edges are snapped to the cell grid (0.46 um sites, 2.72 um rows).
The left edge lies 10.12 um and the bottom edge 10.88 um from the outline.
The inner edges stay at least 10 um from the notch, and the inner horizontal
edge is lowered by a further 0.24 um, so that the outermost rail of the rows
stays out of the keep-out.

Routing obstructions cover the notch and the keep-out on met1 to met5. On
met3 each TDM pin has an opening one track wide on each side of its wire, so
that the five pin wires are the only wires that can cross the keep-out. The
rows, and with them the taps and fill, end at the core edge.

3 Macros
========

3.1 Places
----------

Each macro's top edge lies 1.0 um above a multiple of 6.9 um, where these
SRAMs were seen to route, so the row positions are rounded away from the
edge by up to 6.9 um. The places are listed below for the outline above.

====================  ====================  ======  ==========================================
Instance              Lower left (um)       Orient  Reason
====================  ====================  ======  ==========================================
u_hist0 to u_hist2    (70.12, 1625.20)      MX      north row of the arm, port 1 faces the
                                                    central region
u_hist3 to u_hist5    (70.12, 72.70)        R0      south row from the west end, port 1
                                                    faces the central region
u_tmpl                (1337.94, 1087.00)    MX      inner corner beside the bank, port 1
                                                    faces the lanes to the south
u_win0                (1890.60, 74.36)      R0      lower band east of the APB pins, port 1
                                                    faces the channel above
u_win1                (1890.60, 660.86)     MX      stacked above u_win0, port 1 faces the
                                                    same channel
====================  ====================  ======  ==========================================

Each macro has its port-1 pins (dout1, clk1, addr1[0]) on its north edge in
R0, addr1[3:1] and csb1 on met3 on its east edge, and the port-0 data pins on
its south edge, with addr0, csb0 and web0 on met3 on its west edge. MX turns
port 1 to the south and keeps the met3 pins on their sides, so every macro's
port-0 met3 pins face west.

The history rows start 60 um from the west core edge, at a pitch of the
macro width plus 60 um. The template's east edge lies 60 um from the
keep-out and its bottom edge 60 um below the inner corner, which leaves a
channel of about 141 um to the north row. The windows start 60 um east of the
APB pins. Both window read ports face the channel between them (about
170 um), which holds their capture registers. That also puts both clk1 pins
at the channel, near the height of the core_clk pin.

3.2 Channels and blockages
--------------------------

Every gap of up to 150 um between a macro and the core edge, or between two
macros, carries a soft placement blockage over the span that the two faces
share. Wider gaps (the window channel, the APB gap between the south row and
the windows, the central region) stay open for placement. The lower band east
of the windows carries a soft blockage too, so that no core-domain logic is
placed there.

3.3 Placement regions
---------------------

The cells of the TDM receiver, the sample FIFO and the TDM reset synchronizer
are held in a region of 240 by 300 um at the inner corner, below the TDM
pins. Without it the placer drew them towards the history writer and the
bank, and the tdm_bclk tree would have spread over the whole central region.
No other unit has a region or guide, because the placer's own choice, led by
the macro pins and the timing, already follows the plan closely enough. The
centre of each unit's registers at the first placement is compared with the
plan below. The L's centroid lies at (1364, 922) um.

==========================  ===================================  ==============
Unit                        Planned place                        Placed (um)
==========================  ===================================  ==============
u_corr_bank                 the L's centroid                     (938, 1291)
u_corr_sched                with the bank                        (1286, 1212)
u_tdm_rx, u_sample_fifo     inner edge (region)                  (1742, 956)
u_history                   inner edge                           (1628, 1076)
u_detector                  between the bank and the windows     (1317, 1007)
u_picker                    between the bank and the windows     (1774, 666)
u_solver                    between the bank and the APB pins    (895, 755)
u_regs                      between the bank and the APB pins    (1230, 838)
u_report_fifo               between the bank and the APB pins    (1380, 585)
u_apb_slave                 at the APB pins                      (1734, 411)
==========================  ===================================  ==============

The bank settles about 430 um west and 370 um north of the centroid. It reads all six
history macros and the template, and that place lies nearer the middle of
their read ports (about (840, 1055) for the histories) than the centroid
does, so a region would only lengthen those wires. The solver lies west of
the registers rather than between them and the pins, in room that nothing
else needs. At placement the paths from the history capture registers into
the bank keep at least 4.7 ns of setup slack. Before the setup repair the
core_clk paths that miss (by up to 0.55 ns) run through the lanes' and the
solver's multipliers, and after it the worst core_clk path keeps 1.59 ns.

4 Pins
======

4.1 West edge
-------------

core_clk and core_rst_n are on met3 on the west edge. The core_clk pin stands
at the height that minimizes the largest Manhattan distance to the nine
macros' clock pins, searched over the central region. With the places above
that height is 585.14 um, and the farthest macro clock pin is 2,640 um away.
core_rst_n lies four met3 tracks below core_clk.

4.2 South edge
--------------

The APB, interrupt and scan pins are on met2 on the south edge, at a pitch of
1.38 um (three met2 tracks), starting 60 um east of the south history row.
Their order from west to east is given below.

======  =========================================================
Order   Pins
======  =========================================================
1       scan_in[0] to scan_in[7]
2       scan_out[0] to scan_out[7]
3       scan_en, test_mode
4       paddr[0] to paddr[11], psel, penable, pwrite
5       presetn, pclk
6       pwdata[0] to pwdata[31]
7       prdata[0] to prdata[31]
8       pready, pslverr, irq
======  =========================================================

4.3 Inner edge
--------------

The TDM pins are on met3 on the notch's west side, 0.8 um long, on met3
tracks about 2.72 um apart, starting about 21 um above the notch's south
edge. Their order from south to north is given below.

======  ================
Order   Pin
======  ================
1       tdm_rst_n
2       tdm_sdata[0]
3       tdm_bclk
4       tdm_fsync
5       tdm_sdata[1]
======  ================

5 Power grid
============

The grid has three layers of wires over the L core, listed below. VDD and
VSS alternate in each layer.

=====  ===============  ========  ==========  ===============================================
Layer  Direction        Width     Pitch       Extent
=====  ===============  ========  ==========  ===============================================
met1   horizontal       0.48 um   row rails   every row, ending at the core edge
met4   vertical         1.60 um   27.14 um    standard-cell area, 2 um clear of each macro
met5   horizontal       3.20 um   180 um      out to the outline, crossing every macro
=====  ===============  ========  ==========  ===============================================

The met5 straps start 45 um above the lower core edge and keep the hub's
180 um pitch for each net. Straps in the lower band run from the west edge to
the east edge, and the hub feeds them at both ends. Straps in the arm stop at
the keep-out and are fed at the west edge only. Each strap that crosses an
SRAM drops onto the macro's met4 vccd1 and vssd1 bars through via4. Where a
strip between a macro and the core edge is not crossed by a strap, the grid
adds a short met5 strap over it, so that its met4 stripes are joined. The
met5 straps are the block's supply pins. The floorplan step lists every point
where a strap meets the outline (36 at the first outline) in
supply_feeds.txt in the build folder, as the sources of the IR analysis.

An estimate of the static drop was made on the first placement, fed at those
points only. It used the slow-corner Liberty (1.60 V), an activity of 0.2 on
every net and the SRAMs' own typical Liberty power, 88.7 mW in all. The worst
drop was 19.3 mV on VDD (1.21%), at the template macro's supply pin, which
the arm's straps feed from the west edge alone, and 19.6 mV on VSS (1.23%).
The figure is an estimate: the sign-off analysis adds 3 mW for each SRAM,
takes the workload's activity and extracts the routed grid.

6 Clocking
==========

core_clk enters on the west edge at the height given in section 4.1, and its
tree covers the whole L apart from the TDM region. At the first placement 40
of the 7,339 core-domain flops lie more than 2.6 mm (Manhattan) from the
core_clk pin, the farthest 2.75 mm away. They are history writer and
scheduler registers at the template's north-east corner, where its upper
port-1 address pins lie, and two detector registers at the upper window's
write port. The tree step measures whether they meet the insertion limit. The macros' clock pins are
on the register tree, balanced with their capture registers. tdm_bclk enters
at the inner edge, next to the TDM region that holds its registers. pclk
enters in the south pin group, next to the APB slave.

7 Scan chains
=============

The flip-flops are replaced by their scan versions after the floorplan, with
SCE on scan_en, and the clock gates keep their own test enable. After the
first global placement the flops are ordered by clock domain and, within a
domain, in a serpentine over 100 um bands. The order is cut into eight chains
of equal length, and a chain's last flop is moved back if it is a
synchronizer's first stage. A lockup latch (sky130_fd_sc_hd__dlxtn_1, named
scan_lockup_CHAIN_POSITION) is placed at each change of clock domain, with
GATE_N on the launching flop's clock. scan_in[i] drives the first flop of
chain i, and the last flop's output drives scan_out[i] in place of the tie in
the netlist. The chains are listed in the stitching step's chain file.

The chains of the placed netlist are listed below.

=========  ============  ==================================================
Chains     Flops each    Lockup latches
=========  ============  ==================================================
8          994, 995      2 (core_clk to pclk, pclk to tdm_bclk, in chain 7)
=========  ============  ==================================================

8 Rules checked
===============

scripts/check_floorplan.py reads the placed DEF and holds it to the rules
below; scripts/utilization.py measures utilization over the L core. Both
fail when a file, a section or a view cannot be read.

======================  ==================================================================
Rule                    What is checked
======================  ==================================================================
Outline                 an L of six corners, aspect 1.5, notch 0.4 W by 0.45 H at the
                        north-east corner
Keep-out                no instance, row, supply wire or via in the notch or within 10 um
                        of it; signal wires there only on TDM nets, on met3, horizontal;
                        no other pin there
Macros                  nine, with the orientations of section 3.1; each top edge 0.8 to
                        1.5 um above a multiple of 6.9 um; every strip and channel at
                        least 60 um; a soft blockage over each gap of up to 150 um
Rows and taps           no row under 14 um, a tap in every row
Pins                    sides and regions of section 4, signal pins on met1 to met4
Layers                  no signal wire above met4, no set_routing_layers in the flow
                        that reaches met5
Scan                    eight chains from scan_in[i] to scan_out[i], traced through
                        repair buffers and inverter pairs; every scan flop in one chain;
                        lengths within 5%; a lockup latch at each change of clock
                        domain, clocked by the launching domain; no chain ending on a
                        stage1 flop
Utilization             cells, taps and macros over the L core; 45% at the floorplan
                        within 0.5 points, at most 68% later
======================  ==================================================================
