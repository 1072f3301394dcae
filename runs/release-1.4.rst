.. ============================================================================
.. release-1.4.rst : fresh-clone sign-off of release 1.4
.. ============================================================================

============================
Run release-1.4: Release 1.4
============================

1 Run
=====

Release 1.4 is commit 581bc95. It takes release 1.3's RTL to a 98.304 MHz
core clock in release 1.2's frame (runs place-98m and signoff-14). The
commands below were run in a fresh clone of that commit, with an empty
build folder, beside a copy of the locked limits and testbench, on a
machine that ran no other build during ``make signoff``.

.. code-block:: sh

   make signoff
   signoff run signoff/springsnail_upt.toml --release -j 8 --out build/signoff/release
   make views
   make -k views-check

``make signoff`` synthesized the RTL, built the layout to GDS and signed it
off in 50 minutes. Its final DEF and GDS are byte for byte those of run
signoff-14 (sha256 0251131a... and 2eec0f5d...), so every figure of that
run's record holds for the release. The verdict of its sign-off run and
its last line were:

.. code-block:: text

   PASS  faults       33 of 33 items passed, 206 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS springsnail_upt: 32 passed; not applicable: rebuilt, levels
   signoff: 8 passed, 0 failed

The 32 checks include the lock (the testbench and cases equal their locked
copies), the goals (period 10.1725 ns, power 65.86 mW against 77.5 mW, die
area and turnaround), the frozen frame of release 1.2, the 33 faults and
the record. The bench's twelve runs took 59 s in all, a note of the check.
The own checks passed: clock report (core_clk 3.012 to 3.322 ns, skew
0.309 ns), hold table (33 cells, 0.05%), scan flush through all eight
chains, four-state reset check, floorplan rules on the placed and routed
layouts, utilization (46.45% placed) and supply current.

``signoff run signoff/springsnail_upt.toml --release`` in the same clone
passed in 41 minutes, with the report marked as a release:

.. code-block:: text

   PASS  faults       33 of 33 items passed, 221 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS springsnail_upt: 32 passed; not applicable: rebuilt, levels

No item of signoff/pending was needed by either sign-off run.

``make views`` wrote the hand-off views in the clone and ``make -k
views-check`` read them back, 11 minutes for both (run views-1.4). Every
check passed: lef, netlist, the twelve constraint sessions, the three
timing models, the spare list (676 free cells in 52 groups) and the proof
of the hand-off netlist against the RTL, which merged 1,025 gate copies of
73 gates and passed in about 21 s (run handoff-equiv).

``bash .ci/run`` ran in another fresh clone of commit 581bc95 with an
empty HOME and CI=true, beside a copy of the locked limits, with CI_JOBS=4
while the release run was going (run ci-1.4):

.. code-block:: text

   ci: 12 passed, 0 failed

It took 16 minutes, the new unit benches included.

2 Against release 1.3
=====================

The before-and-after table against release 1.3 is that of run record
signoff-14, on the same DEF. Its main lines are repeated below, with the
figures that came later.

===============================  ==================  ==================
Figure                           Release 1.3         Release 1.4
===============================  ==================  ==================
core_clk period                  11.6257 ns          10.1725 ns
Setup at ss, func / shift        +0.423 / +5.763 ns  +0.440 / +5.869 ns
Hold, worst                      +0.144 ns           +0.147 ns
Power on the workload            63.64 mW            65.86 mW; 63.92 mW
                                                     at 86.016 MHz
core_clk at ss, skew             2.897 - 3.264 ns,   3.012 - 3.322 ns,
                                 0.366 ns            0.309 ns
Hold buffers                     57 cells, 0.07%     33 cells, 0.05%
IR drop, worst rail              0.59%               0.66%
Cells synthesized, final         33,695, 48,983      34,915, 50,088
Routed wire                      6.14 m              5.94 m
Route-stage overflow at 80%      2,815 edges         2,664 edges
Hand-off netlist proof           undecided           PASS (21 s)
Lowest synchronizer MTBF at ss   not analysed        10^1.7 years (APB
                                                     request, 98.304 MHz)
===============================  ==================  ==================
