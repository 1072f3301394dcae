.. ============================================================================
.. release-1.8.rst : fresh-clone sign-off of release 1.8
.. ============================================================================

==================================
Run release-1.8: Release 1.8
==================================

1 Run
=====

A fresh clone of commit 69ab367 with an empty build folder, beside a copy
of the locked files, was taken to GDS in the clone and then brought to
commit ac9d955 for the layout of record, which the flow rebuilt from the
tree stage (18 minutes with eight threads, beside the main folder's
sign-off). Its DEF and GDS are byte-identical to the main folder's
(sha256 38d6d22d..., dc24de6c...). ``make signoff`` then ran at commit
1706836, whose layout inputs equal those of ac9d955, in 85 minutes. The
clone moved to commit cb02f2b, which adds the sdlclkp_1 clock gate to the
noise-margin table, before its signal integrity step.

::

  PASS  faults       40 of 40 items passed, 234 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS springsnail_upt: 32 passed; not applicable: rebuilt, levels
  signoff: failed: crosstalk delay and glitch
  signoff: failed: spacing of the wide rule's wires
  signoff: 10 passed, 2 failed

2 Own checks
============

==================================  =====================================================
Step                                Result
==================================  =====================================================
clock skew and insertion            PASS, core_clk 2.967 to 3.252 ns (skew 0.284),
                                    tdm_bclk 1.042 to 1.116, pclk 1.070 to 1.097
reset distribution                  PASS, core recovery 4.946 ns, removal 0.635 ns (func)
hold-buffer table                   PASS, 1,363 cells, 9,268.9 um2, 1.40%
scan shift, four-state reset        PASS
floorplan rules, twice              PASS
supply via and wire current         PASS
synchronizer MTBF                   PASS, 10^7.00 years at the weakest, 1.71e-7 a year
crosstalk delay and glitch          FAIL, 15 misses: setup -3.779 ns at func ss, hold
                                    down to -0.092 ns, ten scan_en estimates at ff
spacing of the wide rule            FAIL, five of those scan_en nets
==================================  =====================================================

Known-Risk Analyses section 7.4 gives the signal integrity figures. On the
main folder's first pass over this layout, with the table before cb02f2b,
the same step also failed on the receivers of one clock gate copy that the
repair had downsized to sdlclkp_1 (u_picker.u_gate_threshold.u_cell_copy2),
which had no margin. With the cell in the table its nets pass.

3 Release bars and views
========================

``signoff run --release`` ran in the clone beside its own checks in 49
minutes and passed the release bars: SIGNOFF PASS, 32 passed (faults 40 of
40, record 21 of 21), the report marked release (run release-1.8-bars).

``make views`` (15.6 minutes) and ``make -k views-check`` (6.5 minutes)
then ran in the clone: lef, netlist (468,800 instances), equivalence of
the hand-off netlist with the RTL (1,092 gate copies of 78 gates merged),
all 12 SDC sessions (within 6.1 ps of sign-off with the hand-off SPEF),
the ss, tt and ff timing models (within 4.5 ps) and the spares (741 free in
57 groups) pass (run views-1.8, Hand-off Views section 10.10).
