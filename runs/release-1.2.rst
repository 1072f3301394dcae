.. ============================================================================
.. release-1.2.rst : fresh-clone sign-off of release 1.2
.. ============================================================================

=====================================
Run release-1.2: Release 1.2
=====================================

1 Run
=====

Release 1.2 is commit 917a4d6. It adds IRQ_STATUS bit 4 (LOST) and
IRQ_ENABLE bit 4 as a metal-only ECO on the spare cells of release 1.1
(Release 1.2 Metal-Only Change document). The commands below were run in a
fresh clone of that commit with an empty build folder.

.. code-block:: sh

   make signoff
   signoff run signoff/springsnail_upt_eco.toml --release --out build/signoff/release
   make views
   make -k views-check

``make signoff`` rebuilt release 1.1 from the frozen sources, built the ECO
on its routed database, and signed off both configurations in 70 minutes.
The verdicts of its two sign-off runs and its last line were:

.. code-block:: text

   SIGNOFF PASS springsnail_upt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS springsnail_upt_eco: 31 passed; not applicable: lock, rebuilt, levels
   signoff: 15 passed, 0 failed

The 15 steps are the two sign-off runs and, on each layout, the clock
report, the hold table, the scan flush, the four-state reset check (of the
frozen RTL and of the patched RTL), the floorplan rules and utilization and
the supply current check, with release 1.1's floorplan rules on its routed
layout besides. The record check of each configuration passed against
runs/signoff.csv. The lock check had no locked copy to compare in the
clone's folder, and is applicable in the ``--release`` run below and in run
signoff-eco, where it passed.

The clone's release 1.1 DEF and GDS were byte-identical to those of run
signoff-5, and its ECO DEF, GDS and netlist to those of run signoff-eco.

The sign-off command with ``--release`` on the ECO configuration then passed
in the same clone in 24 minutes, with the lock check applicable and the
report marked as a release (run release-1.2-bars):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  faults       9 of 9 items passed, 144 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS springsnail_upt_eco: 32 passed; not applicable: rebuilt, levels

``make views`` (4 minutes) and ``make -k views-check`` (6 minutes) in the
clone wrote the views from the ECO database and read them back, and every
check passed: lef, netlist, equivalence with the patched RTL, the twelve
constraint sessions against the hand-off and the sign-off parasitics, the
three timing models and the spare list with 28 used and 648 free (run
views-1.2).

2 Before and after
==================

The figures of the two layouts from the clone's sign-off runs are listed
below.

======================================  =====================  =================================
Figure                                  Release 1.1            Release 1.2
======================================  =====================  =================================
Setup at ss, func / shift               +1.025 / +6.904 ns     +1.025 / +6.904 ns
Hold, worst (ff), func / shift          +0.159 / +0.159 ns     +0.159 / +0.159 ns
core_clk sinks, skew (ss)               7,733, 0.289 ns        7,735, 0.287 ns
core_clk insertion (ss)                 2.591 to 2.879 ns      2.593 to 2.879 ns
tdm_bclk, pclk skew                     0.098, 0.014 ns        0.098, 0.014 ns
Hold buffers                            29 cells, 251.5 um2    29 cells, 251.5 um2
Cells placed and routed                 45,553                 45,553
Spare cells used                        none of 676            28 (9 groups)
Nets rerouted                           none                   57
Routed wire                             5.654 m                5.660 m
Power (workload)                        96.97 mW               96.99 mW
IR drop, VDD / VSS                      0.92% / 0.84%          0.92% / 0.84%
Masks changed                           none                   mcon, met1 to met4, via to via3
Coverage, lines / branches              98.0% / 96.0%          98.38% / 96.73%
Mutants, all / control                  28 of 30, 16 of 20     28 of 30, 16 of 20
======================================  =====================  =================================

The slack of the paths through the patch, timed by the layout tool on the
sign-off parasitics of run signoff-eco without the sign-off's derates, is
listed below in ns (``make eco-timing``).

=======  ======  ==================  ======  ======
Mode     Corner  Endpoint            Setup   Hold
=======  ======  ==================  ======  ======
func     ss      IRQ_STATUS bit 4    2.464   1.657
func     ss      IRQ_ENABLE bit 4    2.331   1.588
func     ss      ack_rdata[4]        1.463   2.192
func     ss      irq_level           3.094   3.813
func     ff      IRQ_STATUS bit 4    8.816   0.436
func     ff      IRQ_ENABLE bit 4    8.674   0.447
shift    ff      IRQ_STATUS bit 4    46.040    0.436
shift    ff      IRQ_ENABLE bit 4    45.897    0.447
=======  ======  ==================  ======  ======

3 Not checked
=============

The physical netlist was not run through LVS against the GDS outside the
sign-off, and the abstract was not read into a top-level floorplan. The
release 1.1 commit 3c1eaf3 was not rebuilt again in this run; this run
rebuilt its layout from commit 917a4d6, whose release 1.1 sources are the
same.
