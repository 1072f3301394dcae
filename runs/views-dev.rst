.. ============================================================================
.. views-dev.rst : hand-off views read back on layout fe47493
.. ============================================================================

==========================================
Run views-dev: Hand-off Views Read Back
==========================================

1 Run
=====

The hand-off views were made by ``make views`` from a frozen copy of the
routed database, DEF and GDS of layout commit fe47493, the layout that run
signoff-2 signed off. ``make -k views-check`` then read each view back with
that run's report.json and parasitics. The views were made three times in
this run, once before each of the fixes below, and the checks were run on
each.

2 Result
========

The abstract, both netlists, the equivalence proof and all twelve
constraint sessions pass. The fast timing model passes, and the slow and
typical models each fail on four clock-to-output arcs. The verdict lines of
the last pass are below.

::

  lef check: PASS (0 faults)
  netlist check: PASS (0 faults)
  equiv check: PASS, .../handoff/springsnail_upt.v proved equal to the RTL
  sdc check func_ss_100C_1v60 handoff: PASS (0 faults, tolerance 20 ps)
  sdc check func_ss_100C_1v60 signoff: PASS (0 faults, tolerance 2 ps)
    ... (ten more sdc lines, all PASS)
  lib check ss_100C_1v60: FAIL (4 faults, tolerance 10 ps or 1%)
    FAIL output prdata[4] pclk min rise: model 2.3201 ns, block 2.3471 ns, off by -27.0 ps
  lib check tt_025C_1v80: FAIL (4 faults, tolerance 10 ps or 1%)
  lib check ff_n40C_1v95: PASS (0 faults, tolerance 10 ps or 1%)

The full figures stand in the Hand-off Views document, section 10.3.

3 Diagnosis
===========

The abstract as first written blocked met2, met3 and met5 over the whole L,
pins included, so a top-level router could reach no pin::

  FAIL layer met2: obstruction over a pin of the same layer
  FAIL layer met3: obstruction over a pin of the same layer
  FAIL layer met5: obstruction over a pin of the same layer

The obstructions are now cut to the L less an opening round each pin, as wide
as the largest spacing of its layer.

The SPEF of the first views came from the layout tool's own extraction of
the database. Read with the hand-off SDC, it gave the functional worst setup
at ss 149 ps below the sign-off run's figure, while the same SDC with the
sign-off SPEF gave sign-off's figure exactly, so the SDC was sound and the
SPEF was not. OpenROAD's extraction of the routed DEF with the same rules
had sign-off's wire capacitance to 0.01 pF at every corner, and is now the
recipe. It still read 43 ps more setup slack than sign-off at tt and 41 ps
at ff, on the path from the template SRAM's read data. Its resistance was
17% below sign-off's, because the technology LEF gives the vias none. With
the platform's via resistances set before extraction, every worst slack lies
within 7 ps of sign-off's.

The first comparison of the models with the block found every
clock-to-output arc about 5% off, early arcs high and late arcs low. The
models' delay arcs leave the derates out, while their setup and hold arcs
keep them. The check now times clock-to-output and insertion delay without
derates. It also found that OpenSTA keeps timing a port with its earlier load
when set_load follows timing, until the SPEF is read again. The check reads
the SDC, with its loads, before anything is timed.

The remaining misses are four APB data outputs of the slow and typical
models, which the models give 13 to 27 ps faster than the block. The
model's own table for prdata[4] at ss lies 24 to 25 ps below the block at
its load points on either side of 20 fF, so the difference is in the model
and not in the check. The misses stand in signoff/pending.

4 Figures
=========

The figures before and after the fixes are compared below.

=========================================  ===============  ===============
Figure                                     first views      last views
=========================================  ===============  ===============
Obstruction faults over pins               3 layers         0
Worst setup, func ss, vs sign-off          -149.0 ps        +6.9 ps
Worst setup, func tt, vs sign-off          +80.8 ps         +5.2 ps
Worst setup, func ff, vs sign-off          +55.4 ps         +4.2 ps
Clock-to-output arcs failing, ff           140 of 140       0
Clock-to-output arcs failing, ss           (not run)        4 of 140
Physical netlist                           none             461,028 cells
=========================================  ===============  ===============

5 Not run
=========

The abstract was not read into a top-level floorplan or router, and the
physical netlist was not run through LVS against the GDS. The checks do not
yet run in ``make signoff`` or in CI. Of the two bad inputs of the
equivalence check, the inverted pready buffer was found as a difference at
pready, while one nand2_1 made a nor2_1 ended without a proof after the
job's time budget, which the check counts as a failure.
