.. ============================================================================
.. release-1.5.rst : fresh-clone sign-off of release 1.5
.. ============================================================================

============================
Run release-1.5: Release 1.5
============================

1 Run
=====

Release 1.5 is commit ca635a3. It hardens release 1.4's crossings and
reset release at the same 98.304 MHz in the same frame (runs reset-trees
and signoff-15). The commands below were run in a fresh clone of that
commit, with an empty build folder, beside a copy of the locked limits and
testbench. The CI run below shared the machine with the first 18 minutes
of ``make signoff``, and the views with the ``--release`` run.

.. code-block:: sh

   make signoff
   signoff run signoff/springsnail_upt.toml --release -j 8 --out build/signoff/release
   make views
   make -k views-check

``make signoff`` synthesized the RTL, built the layout to GDS and signed it
off in 62 minutes. Its final DEF and GDS are byte for byte those of run
signoff-15 (sha256 6a7ada02... and c518480b...), so every figure of that
run's record holds for the release. The verdict of its sign-off run and
its last line were:

.. code-block:: text

   PASS  faults       35 of 35 items passed, 257 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS springsnail_upt: 32 passed; not applicable: rebuilt, levels
   signoff: 10 passed, 0 failed

The 32 checks include the lock (the testbench and cases equal their locked
copies), the goals (period 10.1725 ns, power 66.79 mW against 77.5 mW, die
area and turnaround), the frozen frame of release 1.2, the 35 faults and
the record. The own checks passed: clock report (core_clk 2.781 to
3.118 ns, skew 0.337 ns, against 3.30 ns), reset distribution (core
recovery 5.005 ns at ss, removal 0.524 ns at ff), hold table (47 cells,
0.05%), scan flush through all eight chains, four-state reset check,
floorplan rules with the synchronizer pairs on the placed and routed
layouts, utilization (46.70% placed), supply current and synchronizer
MTBF:

.. code-block:: text

   sync_mtbf: lowest synchronizer MTBF 10^7.05 years (u_sample_fifo.u_state_sync) at 98.304 MHz, bound 10^6.00
   sync_mtbf: summed failure rate 1.56e-07 per year at 98.304 MHz, bound 1e-05
   sync_mtbf: PASS

``signoff run signoff/springsnail_upt.toml --release`` in the same clone
passed in 43 minutes, with the report marked as a release (run
release-1.5-bars):

.. code-block:: text

   PASS  faults       35 of 35 items passed, 239 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS springsnail_upt: 32 passed; not applicable: rebuilt, levels

No item of signoff/pending was needed by either sign-off run.

``make views`` wrote the hand-off views in the clone and ``make -k
views-check`` read them back, 5.5 and about 8 minutes (run views-1.5).
Every check passed: lef, netlist, the twelve constraint sessions, the three
timing models, the spare list (637 free cells in 49 groups) and the proof
of the hand-off netlist against the RTL, which merged 1,024 gate copies of
73 gates and passed in about 21 s.

``bash .ci/run`` ran in another fresh clone of commit ca635a3 with an empty
HOME, CI=true and CI_JOBS=4, in an environment that held only PATH,
PDK_ROOT and FLOW_HOME besides, beside a copy of the locked limits (run
ci-1.5):

.. code-block:: text

   ci: 12 passed, 0 failed

It took 18 minutes.

2 Against release 1.4
=====================

The before-and-after table against release 1.4 is that of run record
signoff-15, on the same DEF. Its main lines are repeated below.

=================================  ==================  ==================
Figure                             Release 1.4         Release 1.5
=================================  ==================  ==================
Lowest synchronizer MTBF at ss,    10^1.7 years        10^7.05 years
98.304 MHz                         (u_req_sync)        (u_state_sync)
Summed failure rate                0.0184 a year       1.56e-7 a year
Core reset recovery at ss          +0.650 ns           +5.005 ns
Core reset distribution            35 repair cells     5-level tree, 233
                                   in series           cells
core_clk at ss, skew               3.012 - 3.322 ns,   2.781 - 3.118 ns,
                                   0.309 ns            0.337 ns
Setup at ss, func / shift          +0.440 / +5.869 ns  +0.806 / +5.971 ns
Hold, worst                        +0.147 ns           +0.151 ns
Power on the workload              65.86 mW; 63.92 mW  66.79 mW; 64.84 mW
                                   at 86.016 MHz       at 86.016 MHz
Hold buffers                       33 cells, 0.05%     47 cells, 0.05%
Cells synthesized, placed          34,915, 50,088      35,163, 53,067
Routed wire                        5.94 m              6.41 m
Route-stage overflow at 80%        2,664 edges         1,674 edges
Sign-off faults                    33 of 33            35 of 35
=================================  ==================  ==================
