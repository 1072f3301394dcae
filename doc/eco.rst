.. ============================================================================
.. eco.rst : release 1.2 metal-only change on the spare cells
.. ============================================================================

=========================================
Release 1.2 Metal-Only Change (ECO Plan)
=========================================

This document records release 1.2 as built at commit 917a4d6, where its
make targets, scripts and configuration stand. From release 1.3 the change
is part of rtl/, tb/ and tests/unit, and the ECO stage is no longer on the
main line; the paths and targets named below are those of that commit.

1 Change
========

Release 1.2 adds one interrupt cause to release 1.1 (commit 3c1eaf3).
IRQ_STATUS bit 4 (LOST) is set in the core cycle in which the tracking
filter drops its track because a fix lies beyond TRACK_CFG.LOST from the
prediction, and IRQ_ENABLE bit 4 lets it drive ``irq``. The register
behaviour is given in the Ports and Registers document, section on
IRQ_STATUS. Nothing else changes at the ports or in the register map.

The base layers of release 1.1 are frozen. The change is made in metal on
the spare cells that release 1.1 placed for this purpose (Floorplan and
Clocking document, section 9), and no cell is added, removed, moved or
resized. The frozen RTL, testbench and layout scripts stay as they are, so
``make`` still rebuilds release 1.1 byte for byte. The RTL change is the
patch ``eco/rtl.patch``, which make applies to a copy under
``build/springsnail_upt_eco/src``, and the testbench change is
``eco/tb.patch``.

In the patched RTL the solver gives a one-cycle ``track_drop`` in the step
that sets its LOST flag, qualified by the flag being clear, which it always
is at that step because every fix clears it on entry. The register unit ORs
it into the sticky interrupt bits as bit 4, so a clear in the same cycle
loses no event, as for bits 1 to 3.

2 Cones That Change
===================

The ECO stage compares the routed netlist of release 1.1 with the
synthesized patched RTL register by register. Both netlists are simulated on
the same 262,144 random values of every register, macro output and input port,
with ``scan_en`` and ``test_mode`` at 0, and a register input whose values
differ is a changed cone. The comparison found the four register inputs in
the table below and no changed output port (run eco-plan).

=================================  ==========  ==========================================
Register                           Status      Next state in release 1.2
=================================  ==========  ==========================================
u_regs.irq_sticky[4]               new         held, set by ``track_drop``, cleared by W1C
u_regs.irq_enable[4]               new         loaded by a write to IRQ_ENABLE
u_regs.irq_level                   changed     release 1.1 input OR bit 4 pending and enabled
u_regs.ack_rdata[4]                changed     release 1.1 input OR bit 4 of IRQ_STATUS/ENABLE
=================================  ==========  ==========================================

The two changed registers are written as their release 1.1 input ORed with
a term in the new registers. Each term's gate is found among the routed
nets: the stage sets the new registers to each combination of values,
computes the added function and takes the routed net, or the AND of two, that
lies between what must be added and what may be. For the read data these are
the address decodes of IRQ_STATUS and IRQ_ENABLE that already feed bits 0 to
3, and for the interrupt level the term is the AND of the two new bits. The
new registers' inputs are built from the patched netlist's gates, tapping
every net that a routed net equals in value. The set term of the sticky bit
taps the solver's step decode and the LOST flag; the flag's own input net is
not tapped, because its driver (o41ai_1) may take only 0.018 pF.

A net is taken for its equal only on those random values. The proof comes
afterwards, from the sign-off's equivalence checks of the ECO netlist
against the patched synthesis and the patched RTL, and from the read-back of
the hand-off netlist.

3 Spare Cells and Groups
========================

The patch is mapped onto the spare cell types alone (inv_2, nand2_2,
nor2_2, a21oi_2, o21ai_2, mux2_2) by synthesis from a library with no other
cell. Each cell of the mapped patch is pulled to the centroid of what it
connects to, and then takes the free spare of its type nearest that point.
A net that would run farther than 200 um from its driver gets an inverter
pair, one inverter beside the driver and one beside the loads, so that no
spare and no tapped net drives more wire than its load limit allows. The
cells used are listed below (run eco-plan).

=============  =====  ==========================================================
Cell type      Used   Purpose
=============  =====  ==========================================================
dfrtp_2        2      IRQ_STATUS bit 4 and IRQ_ENABLE bit 4
nand2_2        7      enable load and hold, read terms, set term
nor2_2         2      set term, read data OR
a21oi_2        2      read data term, level OR
o21ai_2        2      sticky hold and clear, set term
inv_2          13     3 in the logic, 10 as 5 inverter pairs on long nets
total          28     of the 624 spare logic cells (676 with the 52 ties),
                      in 9 of the 52 groups
=============  =====  ==========================================================

The groups used lie where the logic is. Groups 21 and 22 (x 1,210 to
1,380 um, y 726 to 740 um) are the groups nearest the interrupt registers of
release 1.1 (x 1,319 to 1,340 um, y 767 to 922 um) and the IRQ_STATUS and
IRQ_ENABLE decodes, and take the two flops, the load and clear logic and the
read terms. Groups 8 and 9 lie between them and the read data register at
(1,579, 522) um, groups 19, 20 and 6 on the way from the solver's step
decode at about (822, 631) um, and groups 0 and 10 on the way to the
interrupt level register at (1,647, 166) um near the APB pins.

Five nets carry an inverter pair. They are the IRQ_ENABLE hold term, a tap
(241 um), the set term from the solver (316 um), the level term (320 um),
the IRQ_ENABLE load term (320 um) and the level term's last stage to the
level register (528 um). The level term thus passes two pairs in series, on
about 1,555 um of wire for two points 848 um apart, because each gate is
placed before the pairs are added. It keeps 3.09 ns of slack at ss, so the
four inverters were left there.

4 Clock, Reset and Scan
=======================

Each new flop takes its clock from the core_clk leaf net that drives the
nearest register on the same clock in release 1.1: clknet_leaf_543 at 5.0 um
and clknet_leaf_499 at 19.2 um. Both leaves are ungated branches of core_clk.
The leaf drivers gain one flop each, a pin and a short branch, and the tree
is not rebuilt. Each flop's reset is the nearest branch of the core reset
tree, which there feeds configuration registers of the register unit, so
both reset with the core reset and with nothing else.

The two flops are spare flops outside the scan chains, which keep their
flops and their order. In scan shift they take their functional inputs and
are clocked by the scan clock on core_clk, so hold into and out of them is
timed in the shift mode as well. No chain controls or observes them, so the
stuck-at faults on the 77 pins of the 28 cells (154 faults) are left to
functional test. That is about 0.05% of the 340,000 pin faults of the
block's 44,300 logic cells, counted on the release 1.2 netlist. The
integration notes give this to the test team.

5 Timing
========

The table below gives the worst slack of the paths into and out of the
patch at ss, tt and ff in both modes, on the layout tool's extraction with the
kit's maximum rules, in ns (run eco-plan). The sign-off figures are in the
run record of release 1.2.

=======  ======  ==================  ======  ======  ====================
Mode     Corner  Endpoint            Setup   Hold    Note
=======  ======  ==================  ======  ======  ====================
func     ss      IRQ_STATUS bit 4    2.269   1.709   write-clear decode
func     ss      IRQ_ENABLE bit 4    2.194   1.595
func     ss      ack_rdata[4]        1.327   2.200   read data
func     ss      irq_level           3.094   3.808
func     ff      IRQ_STATUS bit 4    8.472   0.496
func     ff      IRQ_ENABLE bit 4    8.309   0.500
shift    ff      IRQ_STATUS bit 4    45.696  0.496   scan clock
shift    ff      IRQ_ENABLE bit 4    45.532  0.500   scan clock
=======  ======  ==================  ======  ======  ====================

The worst path into IRQ_STATUS bit 4 (2.27 ns at ss) starts at the access
address register and runs through the IRQ_STATUS write-clear decode, a
tapped net whose wire grew from 168 to 249 um and whose slew at ss is
1.06 ns, under the 1.5 ns limit. The path of the event itself runs from the
solver's step registers at about (822, 631) um through the set term, an
inverter pair and five spare cells, on 648 um of the changed nets' wire, to
IRQ_STATUS bit 4 at (1,213, 726) um, and keeps 4.87 ns of the 11.63 ns
period at ss.

6 Routing and Masks
===================

The pictures below show the ECO layout with the used spare cells in yellow
and the routed nets in green over the dimmed wiring of release 1.1, whole
and around the patch, drawn by ``make eco-figure``. The two registers whose
inputs change are marked in magenta in the second.

.. image:: figures/eco.png
   :width: 640

.. image:: figures/eco_zoom.png
   :width: 640


Only the nets whose pins change are routed: the tapped nets, the new nets,
the tie nets of the groups used, the clock leaf nets that gain a flop, the
reset net copies and the old input nets of the two changed registers, 57 in
all (run eco-plan). Every other net is held in place as special wiring in a
scratch session of the router, and the routed nets are spliced into the
edited database. The router cures antennas with metal bridges alone. The
layout of run eco-plan had no DRC marker, no antenna violation and no slew,
load or fanout miss.

Cells, fill, pins and outline stay, so the masks of the base layers do not
change, and met5 and via4, which carry only the supply grid, stay too. A new
connection to a spare cell's pin needs a contact from li1 to met1, so mcon
changes with the metal. The layer comparison of the release 1.2 GDS with
release 1.1's (``make eco-gds-layers``, run signoff-eco) found the changes
below, and no change on any other of the 51 layers, li1 and every layer
under it included.

=======  ================  ================  ============
Layer    Release 1.1       Release 1.2       XOR (um2)
=======  ================  ================  ============
mcon     8,170,403         8,170,430         5.5
met1     5,339,677         5,340,073         385.2
via      1,451,059         1,451,360         13.4
met2     3,252,085         3,253,192         569.2
via2     178,199           178,630           22.3
met3     554,826           555,807           1,390.6
via3     134,890           134,996           6.1
met4     155,121           155,286           628.3
=======  ================  ================  ============

The shape counts are those of the flattened layer. li1 gains 27 shapes, the
pads of the new contacts, which lie inside the cells' own li1 pins, so its
area does not change.

7 Targets
=========

The ECO's sign-off configuration holds the cell and net targets below as
goals, set from this plan before the sign-off run. The spare count is not a
figure of the sign-off, and the spare list's read-back check counts it.

======================  ======  ============================================
Figure                  Bound   Reason
======================  ======  ============================================
cells_added             0       metal-only
cells_removed           0       metal-only
cells_resized           0       metal-only
cells_moved             0       metal-only
nets_rerouted           60      57 in the plan, with room for three reset or
                                clock copies chosen otherwise
spare cells used        30      28 in the plan, checked by the spare list
======================  ======  ============================================
