.. ============================================================================
.. handoff.rst : hand-off views of springsnail_upt and their checks
.. ============================================================================

================================
Springsnail-UPT Hand-off Views
================================

1 Views
=======

The hub receives the block as the views below. They are made from the
routed layout (``6_final.odb`` and ``6_final.def`` in
``build/springsnail_upt``) by ``make views``, which writes them to
``build/handoff``. None of them is committed.

==========================================  ==================================================
File                                        Content
==========================================  ==================================================
springsnail_upt.gds                         full layout with the cell and SRAM layouts
springsnail_upt.lef                         abstract: L outline, pins, supply straps,
                                            obstructions
springsnail_upt_ss_100C_1v60.lib            timing model at the slow corner
springsnail_upt_tt_025C_1v80.lib            timing model at the typical corner
springsnail_upt_ff_n40C_1v95.lib            timing model at the fast corner
springsnail_upt_CORNER.spef                 parasitics of the routed layout, one file a corner
springsnail_upt.v                           post-route netlist, scan chains included
springsnail_upt_func.sdc                    constraints of the functional mode
springsnail_upt_shift.sdc                   constraints of scan shift
springsnail_upt_inner_pins.txt              TDM pin order on the notch's west side
springsnail_upt_hold_table.txt              hold-buffer area by corner, mode and domain pair
==========================================  ==================================================

The SRAM Liberty is typical only. Every figure in the timing models that
rests on a macro pin is therefore an estimate at the slow and fast corners.

2 GDS
=====

``make gds`` streams ``6_final.def`` to ``6_final.gds`` with
scripts/stream_gds.py, which runs in KLayout's Python module. The technology
file, layer map and cell layouts are the sky130hd platform's, read where they
are installed. The SRAM layouts are the kit's. The LEF files are passed to
the reader with absolute paths, since relative ones are taken from the DEF's
folder and a missing technology LEF drops the vias with a warning only.

The steps are as follows.

- The DEF is read with the platform's layer map. Routing blockages,
  placement blockages and regions are left out, because the kit has no layer
  for them.
- The cells that the DEF reader made from LEF are emptied and filled from
  the cell and SRAM layouts. Both SRAM layouts contain the same ten bit and
  periphery cells, identical in both files, so the second copy replaces the
  first rather than being added to it.
- The top cell's pin shapes (datatype 16) are copied to the drawing datatype
  (20) on li1 to met5, so that the pins count as metal in the rule decks.
- The top cell and the cells below it are written without time stamps, so
  that the same DEF gives the same file.

The stream is checked against the DEF before it is kept. A difference in any
row of the table below fails the step.

==============  =============================================================
Item            Check
==============  =============================================================
Top cell        exactly one, named as the DEF's design
Outline         the prBoundary polygon (235/4) equals DIEAREA
Instances       one for each component, of the same master, with the same
                lower-left corner and orientation
Cell layouts    no cell in the file is empty
Pins            a text label on the top cell for every DEF pin
Vias            the number of placed vias of each kind equals the DEF's,
                arrays counted in full, for NETS and SPECIALNETS
==============  =============================================================

The GDS is redone when the content of the DEF, the LEF files, the cell
layouts, the technology file or the script changes, or when KLayout's
version does.

3 Abstract
==========

The abstract is written by write_abstract_lef with every layer in use blocked
over the die. That command blocks the bounding box, notch included, so the
script cuts each obstruction back to the L, one rectangle for the lower band
and one for the arm. It fails if an obstruction is not the bounding box.
The notch is then free on every layer for the codec's ADC bank and its wires
to the TDM pins.

The signal pins are those of the layout, on met2 (south edge) and met3 (west
and inner edges). The supply pins VDD and VSS are the met5 straps, which end
at the outline where the hub feeds them.

4 Timing models
===============

Each corner's model is written in a session of its own, with that corner's
cell Liberty and the typical SRAM Liberty loaded. With several corners in one
session, every model would take the slow corner's clock-to-output and hide
hold misses at the hub. The session extracts the routed layout with the
kit's rules for that corner, writes the SPEF and reads it back, and then
writes the model from the functional constraints.

The constraints for the models are a copy of the functional ones without the
set_driving_cell lines, since the model would otherwise count the driving
cell of a clock port into every arc. Loads, derates and the 10% SRAM derate
stay as they are. Path exceptions given with -through or -to (the lockup
latch links and the bounds on scan_out) are left out of the model, which
makes it tighter than the block on those paths only. None of them is timed
by the hub in the functional mode.

The corners and their extraction rules are listed below.

=============  ==================================
Corner         Extraction rules (sky130A OpenRCX)
=============  ==================================
ss_100C_1v60   max
tt_025C_1v80   nom
ff_n40C_1v95   min
=============  ==================================

5 Netlist and constraints
=========================

The netlist is written from the routed database without tap, fill and decap
cells, which carry no logic. It contains the clock trees, the repair and
hold buffers, the antenna diodes, the lockup latches and the stitched scan
chains.

The constraints of both modes are written from the routed database, with the
slow corner's parasitics read, after the project's own constraint files have
been applied. The APB budgets of the functional mode are thereby given
against the clock pin of the pclk register whose arrival lies nearest the
mean of the pclk tree, as the specification's port budgets require. The
driving cells and output loads of the constraints are kept in these files.

6 Inner-edge pin order
======================

scripts/pin_order.py reads the DEF, finds the vertical edge of the outline
that lies inside its bounding box (the notch's west side) and lists the pins
on it from south to north, with their layer, the x of the edge and the y of
the pin's centre. Each line of the file gives the columns below.

==========  ===========================================
Column      Content
==========  ===========================================
order       position from the south end, from 1
pin         port name
direction   as in the DEF
layer       routing layer of the pin
x_um        x of the inner edge
y_um        y of the pin's centre
width_um    pin size along x
height_um   pin size along y
==========  ===========================================

7 Hold table
============

The hold table is written by scripts/hold_table.py from the routed DEF. When
SIGNOFF_SPEF names the folder of a sign-off run's parasitics, the table is
timed with them, and otherwise with an estimate that the table states.

8 Make targets
==============

The targets and variables of the hand-off are listed below. The GDS and the
views are redone only when the content of their inputs changes.

=================  ===============================================================
Target             Makes
=================  ===============================================================
gds                6_final.gds beside the routed DEF
final              the routed layout and its GDS
views              every view of section 1 in build/handoff
signoff            the final layout, then the sign-off run
=================  ===============================================================

================  ======================  =====================================
Variable          Default                 Meaning
================  ======================  =====================================
FINAL_DIR         build/springsnail_upt   folder of the routed DEF and database
FINAL_STAGE       6_final                 stem of their names
HANDOFF_DIR       build/handoff           folder of the views
VIEWS_THREADS     4                       threads of each view session
================  ======================  =====================================

9 Checks run
============

9.1 Stream
----------

The stream was first made from the placed, unrouted layout (``3_place``),
before the routed one existed, and then from each routed database in turn.
Each stream passed every check of section 2. The figures are listed below.

==================  ===========  =====  =======  ==========
Layout              Instances    Cells  Vias     Pin labels
==================  ===========  =====  =======  ==========
placed              85,189       197    140,577  111
first routed        460,387      234    790,691  111
second routed       460,230      232    770,971  111
third routed        460,671      246    777,857  111
==================  ===========  =====  =======  ==========

The die box was (0, 0) to (3165, 2110) um in every case. The BEOL rules of
the kit's KLayout deck found no marker on the placed layout's stream, which
holds the supply grid, the pins and the macros.

9.2 Sign-off decks
------------------

The sign-off command was run with its drc and lvs checks only, on the GDS
and DEF of the routed database in build/springsnail_upt. Its results are
listed below. In every run the GDS equalled the database, wire for wire and
cell for cell, and each SRAM equalled its own layout.

==============  ===============================  =========================================
Database        drc                              lvs
==============  ===============================  =========================================
first routed    FAIL, 9,738 markers in 12 rules  FAIL, 370 shorts and 136 wires touching
                (metal spacing, mcon, holes)     the SRAMs' inner met4
second routed   PASS, no marker                  FAIL, 1 short: tdm_rst_n with tdm_sdata[0]
third routed    PASS, no marker                  FAIL, 1 short: tdm_rst_n with tdm_sdata[0]
signoff-2       PASS, no marker                  PASS
==============  ===============================  =========================================

Every marker and short of the first three lay in the routing, where the
router's own check reports the same faults. The short of the second and
third lay between the tdm_rst_n and tdm_sdata[0] wires on met3, where the two
pins, then 2.72 um apart, left the keep-out. The pins were then spaced
8.16 um apart and stopped 0.5 um short of the notch edge, and the database
of run signoff-2 passes both checks in the whole sign-off run. The density
rules and Magic's rules were not run.

9.3 Views
---------

The views of the table in section 1 were written by ``make views`` from the
database of run signoff-2, whose extraction finds no fault. The hold table
(91 cells, 673 um2, 0.12% of the standard-cell area) was written from the
sign-off run's parasitics. The abstract was not read back into a top level
in this run. The SRAM Liberty is typical only, and any timing figure that
rests on a macro pin, in the Liberty views and in the sign-off reports, is an
estimate.
