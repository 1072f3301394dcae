.. ============================================================================
.. handoff.rst : hand-off views of springsnail_upt and their checks
.. ============================================================================

================================
Springsnail-UPT Hand-off Views
================================

1 Views
=======

The hub receives the block as the views below. They are made from the
final layout (``6_final.odb`` and ``6_final.def`` in
``build/springsnail_upt``) by ``make views``, which writes them to
``build/handoff``. Release 1.2's views came from its ECO layout by the same
recipes at commit 917a4d6. None of them is committed.

==========================================  ==================================================
File                                        Content
==========================================  ==================================================
springsnail_upt.gds                         full layout with the cell and SRAM layouts
springsnail_upt.lef                         abstract: pins, supply straps, obstructions cut
                                            to the L
springsnail_upt_ss_100C_1v60.lib            timing model at the slow corner
springsnail_upt_tt_025C_1v80.lib            timing model at the typical corner
springsnail_upt_ff_n40C_1v95.lib            timing model at the fast corner
springsnail_upt_CORNER.spef                 parasitics of the routed layout, one file a corner
springsnail_upt.v                           post-route netlist, scan chains included, without
                                            tap, fill and decap cells
springsnail_upt_pg.v                        physical netlist for LVS: every cell, with the
                                            supply pins of cells and SRAMs
springsnail_upt_func.sdc                    constraints of the functional mode, stand-alone
springsnail_upt_shift.sdc                   constraints of scan shift, stand-alone
springsnail_upt_inner_pins.txt              TDM pin order on the notch's west side
springsnail_upt_hold_table.txt              hold-buffer area by corner, mode and domain pair
springsnail_upt_spares.txt                  spare cells with their masters, places,
                                            orientations and status (used or free)
==========================================  ==================================================

The SRAM Liberty is typical only. Every figure in the timing models that
rests on a macro pin is therefore an estimate at the slow and fast corners.
``make views-check`` reads every view back as the hub would (section 8).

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

The abstract is written by write_abstract_lef with every layer in use
blocked over the die. That command blocks the bounding box, notch included,
and covers the pins. scripts/handoff_obstruct.py therefore rewrites each
obstruction as the L less an opening round every pin of the same layer, and
fails if an obstruction it is given is not the bounding box. The notch is
then free on every layer for the codec's ADC bank and its wires to the TDM
pins.

The opening round a pin is as wide as the largest spacing of its layer in
the technology LEF, because a router keeps the wide-metal spacing to an
obstruction. The openings are listed below.

=======  ==============  ================
Layer    Pins            Opening (um)
=======  ==============  ================
met2     south edge      0.28
met3     west and inner  0.40
met5     VDD, VSS        1.60
=======  ==============  ================

The signal pins are those of the layout, on met2 (south edge) and met3 (west
and inner edges). The supply pins VDD and VSS are the met5 straps of each
net, 31 shapes on VDD and 32 on VSS in run views-5, which end at the outline
where the hub feeds them.

4 Parasitics and timing models
==============================

Each corner's SPEF is extracted by OpenROAD from the routed DEF with the
kit's OpenRCX rules for that corner and the sky130hd platform's via
resistances, which the technology LEF lacks. The layout tool's own
extraction of the database read 149 ps less setup slack at ss than the
sign-off run, and the extraction without via resistance 43 ps more at tt
(run views-dev). The SPEF of this recipe had the sign-off run's wire
capacitance at every corner in that run. In run views-5 its worst slacks lie
within 2.1 ps of the sign-off run's (section 10.3).

Each corner's model is then written in a session of its own, with that
corner's cell Liberty, the typical SRAM Liberty and that corner's SPEF
loaded. With several corners in one session, every model would take the
slow corner's clock-to-output and hide hold misses at the hub.

The constraints for the models are a copy of the functional ones without the
set_driving_cell lines, since the model would otherwise count the driving
cell of a clock port into every arc. Loads, derates and the 10% SRAM derate
stay as they are. Path exceptions given with -through or -to (the lockup
latch links and the bounds on scan_out) are left out of the model, which
makes it tighter than the block on those paths only. None of them is timed
by the hub in the functional mode.

The setup and hold arcs of a model include the 5% derates. Its delay arcs
(clock to output and the insertion delay of each clock) do not, since the
hub derates the model's delays itself.

Each output pin of a model carries the capacitance of the port's net inside
the block, 1.1 to 2.2 fF on the APB outputs over the three corners (run
views-5), and its clock-to-output tables are indexed by the total load on
the pin, that capacitance included. OpenSTA adds a pin's own capacitance to
the load of the net that the pin drives, so the hub reads the tables at its
own load plus the block's port net. The clock-to-output arcs also contain
the insertion delay of the block's tree. OpenSTA takes that delay off again
when the hub's clocks are ideal (in run views-5 the late rise of prdata[4]
at ss reads 1.287 ns rather than 1.780 ns), so the hub must time the model
with propagated clocks.

The corners and their extraction rules are listed below.

=============  ==================================
Corner         Extraction rules (sky130A OpenRCX)
=============  ==================================
ss_100C_1v60   max
tt_025C_1v80   nom
ff_n40C_1v95   min
=============  ==================================

5 Netlists and constraints
==========================

The netlist ``springsnail_upt.v`` is written from the routed database
without tap, fill and decap cells, which carry no logic. It contains the
clock trees, the repair and hold buffers, the antenna diodes, the lockup
latches and the stitched scan chains. The physical netlist
``springsnail_upt_pg.v`` holds every component of the DEF, tap and fill cells
included, with VPWR, VGND, VPB and VNB of every cell and vccd1 and vssd1 of
every SRAM on VDD or VSS, as the hub's LVS needs.

The constraints of both modes are written by write_sdc from the routed
database, with the slow corner's parasitics read, after the project's own
constraint files have been applied. The APB budgets of the functional mode
are thereby given against the clock pin of the pclk register whose arrival
lies nearest the mean of the pclk tree, as the specification's port budgets
require. The written files hold SDC commands only. They source no file, and
the environment constraints (drivers, loads, derates, slew limit) are
written into each.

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

8 Read-back checks
==================

Each view is read back by a short script of the project, the way the hub
reads it, and each script ends in a PASS or FAIL line and its exit code. A
check that cannot read its input, or whose timing session ends in an error,
fails. ``make views-check`` runs them all on ``build/handoff`` and prints
the verdict lines. The checks are listed below.

============  ===========================================  ==========================================
Check         Reads                                        Passes when
============  ===========================================  ==========================================
lef           abstract, final DEF, hand-off GDS            outline, pins and straps equal the DEF
                                                           and the GDS, obstructions cover the L
netlist       both netlists, final DEF, cell and SRAM      the physical netlist has every component
              LEF                                          with its supply pins on VDD or VSS, the
                                                           logic netlist every logic component
equiv         logic netlist, RTL                           the equivalence checker proves them equal
sdc           SDC of each mode on the netlist with the     stand-alone, no object unmatched, no open
              hand-off SPEF, then with sign-off's SPEF     endpoint, worst slack near sign-off's
lib           each corner's model, netlist, SPEF and the   every arc and pin load within tolerance of
              functional SDC                               the block's own timing at that corner
spares        spare list, final DEF, cell and SRAM LEF     the same cells, places and orientations as
                                                           the DEF, every input on its group's tie
                                                           and no output on a net
============  ===========================================  ==========================================

8.1 Abstract
------------

scripts/handoff_lef_check.py reads the LEF and the DEF as text and the GDS
with KLayout's Python module. The LEF's size must equal the DEF's die box,
and the GDS boundary (235/4) must equal the DEF's L-shaped outline. Every
DEF pin must be a LEF pin of the same direction and use with the same
shapes, each shape must be covered by the GDS pin shapes (datatype 16) of
its layer, and a GDS label of the pin's name must lie inside one of them.
VDD and VSS must be on met4 or met5 only and lie on drawn metal in the GDS.
Every routing layer drawn in the GDS must be obstructed, no obstruction may
reach into the notch or over a pin of its layer, and no part of the L may be
left open farther than 2 um from a pin of that layer.

8.2 Netlists
------------

scripts/handoff_netlist_check.py counts the instances of each master in the
physical netlist against the DEF's components, and checks that every power
and ground pin of the cell and SRAM LEF is connected to VDD or VSS. The
logic netlist must hold the same counts less the tap, fill and decap cells.
The equivalence check proves the logic netlist equal to the RTL in the same
way as the placed netlist, with scan_en held at 0 and the scan outputs taken
off both sides. Its job runs on four threads. From release 1.4 it first
merges the tree stage's copies of the register clock gates into their gates
(scripts/handoff_gate_copies.py): each copy must be its gate's cell, in any
size, with its clock, enable and test enable from the gate's own sources
through buffers, delay cells and inverter pairs alone, and the gate then
drives the copy's leaf buffer. The synthesis stages that guide the proof
name no copy, and on release 1.3's netlist the proof without the merge
ended undecided after 900 s with 1,560 registers unpaired.

8.3 Constraints
---------------

scripts/handoff_sdc_check.py first reads the SDC as text and fails on any
statement that is not an SDC command or that names a file. It then times the
netlist in OpenSTA (sta), one mode and corner a session, with the corner's
cell Liberty, the SRAM Liberty, the SPEF and the SDC, and fails on the
following.

- Any warning or error of the session, such as ``Warning 366: ... port
  'paddr[12]' not found``. Warning 1010 (no common period of two clocks) is
  allowed, since the SDC bounds each pair of asynchronous clocks by
  set_max_delay.
- An endpoint that ``check_setup -unconstrained_endpoints`` lists and that no
  set_max_delay bounds. That command also lists the endpoints whose only
  bound is a set_max_delay from a port: in the functional mode the eight
  scan data pins fed from scan_in, and in scan shift the 46 APB and TDM
  input registers fed from the held functional inputs. They are looked up
  and counted as bounded.
- A worst setup or hold slack more than the tolerance from the sign-off
  run's figure for that mode and corner (``setup_slack_MODE_CORNER_ns`` and
  ``hold_slack_MODE_CORNER_ns`` in its report.json).

Each SDC is timed twice. With sign-off's own SPEF the tolerance is 2 ps,
which holds the SDC to the one that sign-off timed. With the hand-off SPEF
the tolerance is 20 ps, which allows for the two extractions (section 4). A
worst path that passes an SRAM pin is marked as an estimate.

8.4 Timing models
-----------------

scripts/handoff_lib_check.py reads the Liberty model and evaluates each arc
at an ideal input slew. A clock-to-output arc is read at the load that
OpenSTA gives the pin, which is the port's load from the SDC (20 fF on every
output) plus the pin's own capacitance in the model (section 4). The script
times the block in OpenSTA at the same corner with the functional SDC less
its drivers, and each port's delay set to zero on its own clock. The block
figures are the following.

- Setup: data arrival at the register, less the capture clock's latency,
  plus the register's setup time, with derates. Hold is the mirror image.
- Clock to output: arrival at the output port from the clock port's edge,
  without derates.
- Insertion delay: the earliest and latest clock arrival of each clock's
  sinks, without derates.
- Pin load: the total capacitance of each port's net, less the SDC load on
  an output.

An arc passes within 10 ps or 1% of the block's figure, whichever is
larger, and a pin load within 0.5 fF. The model is a table of slew and load
that the layout tool fills from its own delay calculation, while the check
times the same SPEF in OpenSTA and interpolates the table at the pin's load.
The tolerance allows for both. An arc that the model has
and the block has not, or the reverse, fails. Ports whose paths are bounded
by set_max_delay alone (the resets and the scan ports) are listed and not
compared. Each corner is compared with its own timing, so a model with
another corner's clock-to-output fails.

8.5 Failing inputs
------------------

Each check was seen to fail on a bad input in run views-dev, on the views of
the layout of commit fe47493. The names and counts printed below belong to
that layout. The bad inputs were not run again on the views of runs views-4
and views-5. The spare check came later and was seen to fail on the spare
list of run views-5 with one cell moved 5 um and with one cell left out (the
last two rows). The lib check was changed after that run, and was seen to
fail again in run views-libmodel on the slow model of run views-release
(the row marked views-libmodel). The inputs and what the checks printed are listed below.

===========  ==================================================  ==================================================
Check        Input                                               Printed
===========  ==================================================  ==================================================
lef          abstract as written before this recipe, with the    ``FAIL layer met2: obstruction over a pin of the
             obstructions over the pins                          same layer`` (and met3, met5)
lef          tdm_fsync moved 1 um north                          ``FAIL pin tdm_fsync: met3 (1897700,1227910;
                                                                 1898500,1228210) is not a pin shape in the GDS``
lef          PIN VSS deleted                                     ``FAIL pin VSS: in the DEF, missing from the LEF``
netlist      one fill_8 deleted from the physical netlist        ``FAIL physical netlist: 249637 instances of
                                                                 sky130_fd_sc_hd__fill_8, DEF 249638``
netlist      VPWR of one nand2_1 left open                       ``FAIL physical netlist: 1 supply pins not on VDD
                                                                 or VSS, first ['_27108_.VPWR']``
equiv        pready's output buffer made an inverter             ``equiv check: FAIL`` with exit 1, the difference
                                                                 found at pready
equiv        _27108_ changed from nand2_1 to nor2_1              ``equiv check: FAIL`` with exit 2, no relation
                                                                 found within the job's time budget
equiv        a copy of report FIFO entry 0's gate given entry    ``gate copies: FAIL, u_report_fifo.g_entry[0].
             1's enable (release 1.4)                            u_gate_entry.u_cell_copy1: GATE comes from
                                                                 _00836_ (direct), its gate's from _00832_``
equiv        pready's output buffer made an inverter (release    ``equiv check: FAIL`` with exit 1
             1.4, with the merge)
sdc          the project's own functional SDC                    ``FAIL statement 30: 'source' is not an SDC
                                                                 command`` and 15 more, among them a worst setup
                                                                 138 ps from sign-off's, with ideal clocks
sdc          paddr[0] renamed paddr[12]                          ``FAIL session: Warning 366: ... line 22, port
                                                                 'paddr[12]' not found.``
sdc          the set_max_delay from core_rst_n and scan_in       ``FAIL unconstrained endpoint
             deleted                                             u_solver.regs[4][0]$_DFFE_PP_/SCD`` and 7 more
lib          first clock-to-output value of prdata[0] in the     ``FAIL output prdata[0] pclk min rise: model
             fast model raised by 0.1 ns                         0.8391 ns, block 0.8257 ns, off by +13.4 ps``
lib          the slow model checked as the fast one              ``FAIL clock core_clk max rise: model 4.1949 ns,
                                                                 block 1.5431 ns``, 344 faults
lib          capacitance of prdata[4] set to zero in the slow    ``FAIL output prdata[4] pclk min rise: model
             model (views-libmodel)                              2.1346 ns, block 2.1611 ns, off by -26.4 ps``, the
                                                                 late rise and ``FAIL prdata[4]: capacitance
                                                                 0.0000 pF in the model, 0.0019 pF on the port's
                                                                 net``
spares       spare_g000_nand2_0 moved 5 um east in the list      ``spare check: FAIL, 1 problems in 676 spare
                                                                 cells``, the listed and the DEF place
spares       spare_g000_nor2_0 left out of the list              ``spare check: spare_g000_nor2_0 is in the DEF and
                                                                 not in the list``
===========  ==================================================  ==================================================

9 Make targets
==============

The targets and variables of the hand-off are listed below. The GDS and the
views are redone only when the content of their inputs changes. The checks
read the views as they stand and make none. ``make -k views-check`` runs
every check when one fails.

=================  ===============================================================
Target             Makes
=================  ===============================================================
gds                6_final.gds beside the routed DEF
final              the routed layout and its GDS
views              every view of section 1 in build/handoff
views-check        every check of section 8, logs in build/handoff_check
signoff            the final layout, then the sign-off run
=================  ===============================================================

================  =================================  =====================================
Variable          Default                            Meaning
================  =================================  =====================================
FINAL_DIR         build/springsnail_upt              folder of the routed DEF and database
FINAL_STAGE       6_final                            stem of their names
HANDOFF_DIR       build/handoff                      folder of the views
VIEWS_THREADS     4                                  threads of each view session
VIEWS_CHECK_DIR   build/handoff_check                logs and work files of the checks
SIGNOFF_REPORT    build/signoff/full/report.json     sign-off report of the same layout
SIGNOFF_SPEF      build/signoff/full/parasitics      sign-off parasitics, one file a corner
SDC_TOLERANCE_NS  0.020                              slack tolerance with the hand-off SPEF
================  =================================  =====================================

10 Checks run
=============

10.1 Stream
-----------

The stream was first made from the placed, unrouted layout (``3_place``),
before the routed one existed, and then from each routed database in turn.
The row signoff-4 is the release 1.0 layout of commit 43674e3, from which
the views of run views-4 were made. The last row is the release 1.1 layout
of commit fb3ef72, which run signoff-5 signed off and from which the views
of run views-5 were made. Each stream passed every check of section 2. The
figures are listed below.

==================  ===========  =====  =======  ==========
Layout              Instances    Cells  Vias     Pin labels
==================  ===========  =====  =======  ==========
placed              85,189       197    140,577  111
first routed        460,387      234    790,691  111
second routed       460,230      232    770,971  111
third routed        460,671      246    777,857  111
signoff-4           464,417      223    789,057  111
signoff-5           465,376      232    531,865  111
==================  ===========  =====  =======  ==========

The die box was (0, 0) to (3165, 2110) um in every case. The BEOL rules of
the kit's KLayout deck found no marker on the placed layout's stream, which
holds the supply grid, the pins and the macros.

10.2 Sign-off decks
-------------------

The sign-off command was run on the GDS and DEF of the routed database in
build/springsnail_upt, with its drc and lvs checks only on the first three
databases and in whole in runs signoff-2, signoff-4 and signoff-5. Its
results are listed below. In every run the GDS equalled the database, wire
for wire and cell for cell, and each SRAM equalled its own layout.

==============  ===============================  =========================================
Database        drc                              lvs
==============  ===============================  =========================================
first routed    FAIL, 9,738 markers in 12 rules  FAIL, 370 shorts and 136 wires touching
                (metal spacing, mcon, holes)     the SRAMs' inner met4
second routed   PASS, no marker                  FAIL, 1 short: tdm_rst_n with tdm_sdata[0]
third routed    PASS, no marker                  FAIL, 1 short: tdm_rst_n with tdm_sdata[0]
signoff-2       PASS, no marker                  PASS
signoff-4       PASS, no marker (236 rules)      PASS, 464,417 instances, 46,759 nets and
                                                 111 ports compared
signoff-5       PASS, no marker (236 rules)      PASS, 465,376 instances, 46,357 nets and
                                                 111 ports compared
==============  ===============================  =========================================

Every marker and short of the first three lay in the routing, where the
router's own check reports the same faults. The short of the second and
third lay between the tdm_rst_n and tdm_sdata[0] wires on met3, where the
two pins, then 2.72 um apart, left the keep-out. The pins were then spaced
8.16 um apart and stopped 0.5 um short of the notch edge, and the database
of run signoff-2 passed both checks in its whole sign-off run. In the
layouts of runs signoff-4 and signoff-5 each pin is 10.5 um long and spans
the keep-out, from 1 um inside the core to 0.5 um short of the notch edge,
and both layouts pass both checks in their whole sign-off runs as well. The
sign-off DRC takes the SRAMs as black boxes and does not check density.
Magic's rules were not run.

10.3 Views
----------

The views were written by ``make views`` from the routed database, DEF and
GDS of the release 1.1 layout in build/springsnail_upt, the layout of commit
fb3ef72 that run signoff-5 signed off, in about 7 minutes with four threads.
``make -k views-check`` then read them back with that run's report and
parasitics in about 8 minutes, and every check passed (run views-5). The
results are listed below.

=========  =======  ===============================================================
Check      Result   Figures
=========  =======  ===============================================================
lef        PASS     111 pins, 31 met5 strap shapes on VDD and 32 on VSS, eight
                    layers obstructed
netlist    PASS     465,376 instances for 465,376 components, 45,562 in the logic
                    netlist
equiv      PASS     proved in about 21 s, 1,254 cells that only load a net (the
                    antenna diodes) left out of the comparison
sdc        PASS     all 12 sessions, table below
lib ss     PASS     340 arcs, largest difference +2.4 ps (psel setup, falling)
lib tt     PASS     340 arcs, largest difference -1.2 ps (pready early fall)
lib ff     PASS     340 arcs, largest difference +0.7 ps (psel setup, rising)
spares     PASS     676 cells in 52 groups, every input on its group's tie, no
                    output on a net
=========  =======  ===============================================================

The worst slacks of the constraint check are compared with run signoff-5
below. Figures marked (e) rest on a path through an SRAM pin and are
estimates. With sign-off's own SPEF every figure equalled sign-off's to
0.1 ps.

=====  =============  ==============  ==============  =============  =============
Mode   Corner         Setup (ns)      Sign-off (ns)   Hold (ns)      Sign-off (ns)
=====  =============  ==============  ==============  =============  =============
func   ss_100C_1v60   1.0256          1.0252          0.5567         0.5570
func   tt_025C_1v80   3.6374 (e)      3.6353          0.2785         0.2788
func   ff_n40C_1v95   4.1912 (e)      4.1898          0.1587         0.1589
shift  ss_100C_1v60   6.9048          6.9044          0.5838 (e)     0.5833
shift  tt_025C_1v80   9.3435          9.3431          0.2897         0.2897
shift  ff_n40C_1v95   10.3496         10.3494         0.1587         0.1589
=====  =============  ==============  ==============  =============  =============

The figures below show that each model carries its own corner. They are the
late rising clock-to-output of prdata[0] with 20 fF on the port and the
latest core_clk insertion delay of the rising edge, both without derates and
with an ideal slew at the clock port (section 8.4), as read in run views-5.
They are not the figures of the clock report in the Floorplan and Clocking
document, section 6.

=============  ==================  ==================  ====================  ====================
Corner         prdata[0], model    prdata[0], block    core_clk, model       core_clk, block
=============  ==================  ==================  ====================  ====================
ss_100C_1v60   1.7284 ns           1.7276 ns           2.5022 ns             2.5032 ns
tt_025C_1v80   0.9401 ns           0.9401 ns           1.3940 ns             1.3942 ns
ff_n40C_1v95   0.6340 ns           0.6337 ns           0.9377 ns             0.9379 ns
=============  ==================  ==================  ====================  ====================

Every clock-to-output arc of the three models lies within 2.3 ps (0.13%)
of the block's, and every setup, hold and insertion arc within 2.4 ps.

The abstract was not read into a top-level floorplan or router, and the
physical netlist was not run through LVS against the GDS in this run. The
hold table (29 cells, 251.5 um2, 0.05% of the standard-cell area) was
written from the sign-off run's parasitics and equals the output of the
project's own hold-table check in run signoff-5. The inner-edge pin order is
that of release 1.0, pin for pin.

10.5 Release 1.2
----------------

The views of release 1.2 were written by ``make views`` from the ECO layout
of run signoff-eco in about 4 minutes, and ``make -k views-check`` read them
back with that run's report and parasitics in about 8 minutes (run
views-eco). Every check passed, as listed below.

=========  =======  ===============================================================
Check      Result   Figures
=========  =======  ===============================================================
lef        PASS     111 pins, 31 met5 strap shapes on VDD and 32 on VSS, eight
                    layers obstructed, outline and notch as in release 1.1
netlist    PASS     465,376 instances for 465,376 components, 45,562 in the logic
                    netlist
equiv      PASS     the hand-off netlist proved equal to the patched RTL
sdc        PASS     all 12 sessions, within 2.0 ps of sign-off with the hand-off
                    SPEF and equal to 0.1 ps with sign-off's
lib ss     PASS     largest difference +2.4 ps (psel setup, falling)
lib tt     PASS     largest difference -1.2 ps (pready early fall)
lib ff     PASS     largest difference +0.7 ps (psel setup, rising)
spares     PASS     676 cells in 52 groups, 28 used and 648 free, every free
                    input on its group's tie and no free output on a net
=========  =======  ===============================================================

The spare check was seen to fail on a used spare listed as free, a free
spare listed as used, a free spare with an input moved off its tie, a free
spare with an open input, a moved spare and a missing spare, and it passes
on release 1.1's DEF with all 676 free.

10.6 Release 1.3
----------------

The views of release 1.3 were written by ``make views`` from the final
layout in a fresh clone of commit 9c434a0, after its ``make signoff``, and
``make -k views-check`` read them back with that run's report and
parasitics (run views-1.3). Every check passed but the equivalence of the
hand-off netlist with the RTL, which ended undecided, as listed below.

=========  ==========  ===============================================================
Check      Result      Figures
=========  ==========  ===============================================================
lef        PASS        111 pins, 31 met5 strap shapes on VDD and 32 on VSS, eight
                       layers obstructed
netlist    PASS        466,134 instances for 466,134 components, 48,992 in the logic
                       netlist
equiv      FAIL        undecided after the job's 900 s (and after 2,700 s in a trial):
                       1,560 registers without a partner, the first the detector
                       datapath's vector_x, vector_y, part_x and part_y, and 185
                       points undecided; no difference found
sdc        PASS        all 12 sessions, within 20 ps of sign-off with the hand-off
                       SPEF and 2 ps with sign-off's
lib ss     PASS        largest difference +2.0 ps (psel setup, rising)
lib tt     PASS        largest difference -1.2 ps (prdata[4] early rise)
lib ff     PASS        largest difference +0.7 ps (psel setup, rising)
spares     PASS        715 cells in 55 groups, all free, every free input on its
                       group's tie and no free output on a net
=========  ==========  ===============================================================

The equivalence of the final netlist with the RTL stands on the sign-off's
equiv and rtl checks, which pass register by register in runs signoff-13
and release-1.3, and the hand-off netlist is that netlist less its tap,
fill and decap cells (netlist check). The hand-off check's own proof is
open in signoff/pending (row handoff_netlist_equiv).

10.7 Release 1.4
----------------

The views of release 1.4 were written by ``make views`` from the final
layout in a fresh clone of commit 581bc95, after its ``make signoff``, and
``make -k views-check`` read them back with that run's report and
parasitics (run views-1.4, 11 minutes for both). Every check passed, as
listed below.

=========  ==========  ===============================================================
Check      Result      Figures
=========  ==========  ===============================================================
lef        PASS        111 pins, 31 met5 strap shapes on VDD and 32 on VSS, eight
                       layers obstructed
netlist    PASS        466,697 instances for 466,697 components, 50,097 in the logic
                       netlist
equiv      PASS        1,025 gate copies of 73 gates merged, then proved equal to the
                       RTL in about 21 s
sdc        PASS        all 12 sessions, within 20 ps of sign-off with the hand-off
                       SPEF and 2 ps with sign-off's
lib ss     PASS        largest difference +2.0 ps (prdata[10] clock to output, rising)
lib tt     PASS        largest difference -1.2 ps (pready early fall)
lib ff     PASS        largest difference +0.6 ps (prdata[10] clock to output, rising)
spares     PASS        676 cells in 52 groups, all free, every free input on its
                       group's tie and no free output on a net
=========  ==========  ===============================================================

The SDC views carry core_clk at 10.1725 ns. A hub that clocks the block at
86.016 MHz can time it with the same views, since a setup check that meets
the shorter period meets the longer one, and hold does not depend on it.

10.8 Release 1.5
----------------

The views of release 1.5 were written by ``make views`` from the final
layout in a fresh clone of commit ca635a3, after its ``make signoff``, and
``make -k views-check`` read them back with that run's report and
parasitics (run views-1.5, 5.5 minutes for the views and about 8 for the
checks, beside the clone's ``--release`` run). Every check passed, as
listed below.

=========  ==========  ===============================================================
Check      Result      Figures
=========  ==========  ===============================================================
lef        PASS        111 pins, 31 met5 strap shapes on VDD and 32 on VSS, eight
                       layers obstructed
netlist    PASS        467,963 instances for 467,963 components, 53,076 in the logic
                       netlist
equiv      PASS        1,024 gate copies of 73 gates merged, then proved equal to the
                       RTL in about 21 s
sdc        PASS        all 12 sessions, within 20 ps of sign-off with the hand-off
                       SPEF (8.8 ps at most) and 2 ps with sign-off's
lib ss     PASS        largest difference -3.5 ps (prdata[21] early fall)
lib tt     PASS        largest difference +3.0 ps (prdata[22] late rise)
lib ff     PASS        largest difference +1.2 ps (prdata[25] late rise)
spares     PASS        637 cells in 49 groups, all free, every free input on its
                       group's tie and no free output on a net
=========  ==========  ===============================================================

The ports, pins, outline and met5 shapes of the abstract are those of
release 1.4, which the frozen check of run signoff-15 proves. The reset
trees and synchronizer pairs lie inside the block and change no view's
interface.

10.9 Release 1.6
----------------

The views of release 1.6 were written by ``make views`` from the final
layout in the fresh clone of run release-1.6, at commit 82fc00a, after its
``make signoff``, and ``make -k views-check`` read them back with that
run's report and parasitics (run views-1.6, 8.4 minutes for the views and
10 for the checks, beside the clone's ``--release`` run). Every check
passed, as listed below.

=========  ==========  ===============================================================
Check      Result      Figures
=========  ==========  ===============================================================
lef        PASS        111 pins, 31 met5 strap shapes on VDD and 32 on VSS, eight
                       layers obstructed
netlist    PASS        467,286 instances for 467,286 components, 53,172 in the logic
                       netlist
equiv      PASS        1,024 gate copies of 73 gates merged, then proved equal to the
                       RTL
sdc        PASS        all 12 sessions, within 20 ps of sign-off with the hand-off
                       SPEF (10.1 ps at most) and 2 ps with sign-off's
lib ss     PASS        largest difference +4.2 ps (prdata[20] late fall)
lib tt     PASS        largest difference -2.0 ps (prdata[7] early rise)
lib ff     PASS        largest difference +1.0 ps (prdata[9] late rise)
spares     PASS        637 cells in 49 groups, all free, every free input on its
                       group's tie and no free output on a net
=========  ==========  ===============================================================

The ports, pins, outline and met5 shapes of the abstract are those of
release 1.4, which the frozen check of run release-1.6 proves. The wide
routing rule, the sized test tree drivers and the moved set-pin vias lie
inside the block and change no view's interface.

10.10 Release 1.8
-----------------

The views of release 1.8 were written by ``make views`` from the final
layout in the fresh clone of run release-1.8, at commit cb02f2b, after its
``make signoff``, and ``make -k views-check`` read them back with that
run's report and parasitics (run views-1.8, 15.6 minutes for the views and
6.5 for the checks, after the clone's ``--release`` run). Every check
passed, as listed below.

=========  ==========  ===============================================================
Check      Result      Figures
=========  ==========  ===============================================================
lef        PASS        111 pins, 31 met5 strap shapes on VDD and 32 on VSS, eight
                       layers obstructed
netlist    PASS        468,800 instances for 468,800 components, 57,155 in the logic
                       netlist
equiv      PASS        1,092 gate copies of 78 gates merged, then proved equal to the
                       RTL
sdc        PASS        all 12 sessions, within 20 ps of sign-off with the hand-off
                       SPEF (6.1 ps at most) and 2 ps with sign-off's
lib ss     PASS        largest difference -4.5 ps (prdata[17] early fall)
lib tt     PASS        largest difference -3.2 ps (prdata[6] early rise)
lib ff     PASS        largest difference -1.6 ps (prdata[6] early rise)
spares     PASS        741 cells in 57 groups, all free, every free input on its
                       group's tie and no free output on a net
=========  ==========  ===============================================================

The ports, pins, outline and met5 shapes of the abstract are those of
release 1.4, which the frozen check of run release-1.8 proves. The
detector's run and staging registers and the window macros' port-0 read
lie inside the block and change no view's interface.

10.4 Timing models
------------------

In run views-4 the lib check failed at ss and tt, and every one of the 140
clock-to-output arcs of each model read faster than the block. Run
views-libmodel found the cause in the check. It read each output table at
the SDC's 20 fF alone, while the tables are indexed by the total load on the
pin, which includes the pin's own capacitance (section 4). For prdata[4] at
ss that capacitance is 1.89 fF, the total of the port's net in the SPEF. The
net is driven by a buf_1, whose rising delay grows by about 13 ps a
femtofarad at ss, so the check read the arc 26 ps early. At the 1.9 and
33.5 fF points of that table, 1.89 fF more adds 24.7 and 24.3 ps, the
offset that run views-dev found between the table points and the block. The
check now reads the tables at the SDC load plus the pin's own capacitance,
and compares that capacitance with the port's net.

The model was shown right by a third timing. OpenSTA (sta) read the slow,
typical and fast models as a hub would, with the model cell alone in a
netlist, 20 fF on every output and propagated clocks. Its delay calculation
for prdata[4] at ss reads the load as 0.02189 pF and gives 2.1624 ns for the
late rise, against 2.1611 ns in the block. Over the 140 arcs of each corner
its figures lie within 0.6 ps of the corrected check and within 2.5 ps of
the block. The models were not changed. The timing step of views.tcl, run
again on the release database and SPEF, wrote all three byte for byte as in
runs views-4 and views-release.

Each suspected input was tested alone. The tests and their results are
listed below.

=======================  ==========================================  ==========================================
Input                    Test                                        Result
=======================  ==========================================  ==========================================
derates, uncertainty     slow model written from constraints         every clock-to-output and insertion arc
                         without set_timing_derate and               unchanged, the setup and hold arcs moved
                         set_clock_uncertainty                       as section 4 states
output load              model read at 20 fF plus the pin's own      worst arc at ss from -26.8 to +2.5 ps,
                         capacitance, by the check and by sta        the cause
parasitics               slow model written without the SPEF, and    arcs moved by up to 5.7 ns without it, so
                         pin capacitances set beside the SPEF        the session times the SPEF. Pin
                                                                     capacitances equal the SPEF's net totals
                                                                     within 0.05 fF (rounding).
delay calculation        block timed with arnoldi instead of the     outputs moved up to +15.8 ps and core_clk
                         default dmp_ceff_elmore                     insertion +47.6 ps away from the model,
                                                                     which agrees with the default
                                                                     calculation within 2.5 ps on every arc
input slew               both SDCs read as text                      neither sets a driving cell or input
                                                                     transition, and the hub timing read a
                                                                     zero slew at the clock pin, as the check
                                                                     assumes
=======================  ==========================================  ==========================================

The worst arc and the number of faults of each corner, before and after the
change of the check, are listed below. Negative differences are arcs faster
in the model.

=============  ==============================  ======  ==============================  ======
Corner         Run views-4                     Faults  Run views-libmodel              Faults
=============  ==============================  ======  ==============================  ======
ss_100C_1v60   -26.8 ps, prdata[5] early rise  7       +2.5 ps, prdata[27] late rise   0
tt_025C_1v80   -14.3 ps, prdata[5] early rise  7       +1.8 ps, prdata[5] late rise    0
ff_n40C_1v95   -9.7 ps, prdata[5] early rise   0       +0.9 ps, prdata[0] late rise    0
=============  ==============================  ======  ==============================  ======

OpenROAD's own model writer, tried at ss on the same database, SPEF and
constraints before the cause was found, failed the check on 330 arcs, most
of them input setup and hold about 50 ps off, and was not tried again. The
models were read by OpenSTA only, and no other timer was tried on the
output pin capacitance.
