.. ============================================================================
.. release-1.3.rst : fresh-clone sign-off of release 1.3
.. ============================================================================

============================
Run release-1.3: Release 1.3
============================

1 Run
=====

Release 1.3 is commit 9c434a0. It takes release 1.2's LOST interrupt into
the RTL, clocks the core registers through gates, and drives every register
through a leaf pair of the tree stage (runs cts-gating, signoff-13). The
commands below were run in a fresh clone of that commit, with an empty
build folder, beside a copy of the locked limits and testbench.

.. code-block:: sh

   make signoff
   signoff run signoff/springsnail_upt.toml --release --out build/signoff/release
   make views
   make -k views-check

``make signoff`` synthesized the RTL, built the layout to GDS and signed it
off in 57 minutes. Its DEF and GDS are byte for byte those of run
signoff-13. The verdict of its sign-off run and its last line were:

.. code-block:: text

   SIGNOFF PASS springsnail_upt: 32 passed; not applicable: rebuilt, levels
   signoff: 8 passed, 0 failed

The 32 checks include the lock (the testbench and cases equal their locked
copies), the power goal (63.64 mW), the frozen frame of release 1.2, the 24
faults and the record. The own checks passed: clock report (7,012 gated
core_clk sinks at 2.939 to 3.264 ns and 709 free at 2.897 to 3.172 ns),
hold table (57 cells, 0.07%), scan flush through all eight chains,
four-state reset check, floorplan rules on the placed and routed layouts,
utilization (46.43%) and supply current.

``signoff run signoff/springsnail_upt.toml --release`` in the same clone
passed in 41 minutes, with the report marked as a release:

.. code-block:: text

   SIGNOFF PASS springsnail_upt: 32 passed; not applicable: rebuilt, levels

No item of signoff/pending was needed by either sign-off run.

``make views`` wrote the hand-off views in the clone in 8 minutes, the same
netlist byte for byte as in the working build, and ``make -k views-check``
read them back in 21 minutes (run views-1.3). Seventeen checks passed (lef,
netlist, the twelve constraint sessions, the three timing models) and the
spare list matched its 715 cells. The equivalence of the hand-off netlist
with the RTL ended undecided after its 900 s budget:

.. code-block:: text

   diagnosis: 1560 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 739 s; no-proof no relation between the registers was found
   equiv check: FAIL, the checker ended with exit 2

A trial with 2,700 s ended the same way. The item stays open in
signoff/pending (row handoff_netlist_equiv); the sign-off's equiv and rtl
checks prove the same netlist.

2 Against release 1.2
=====================

The figures are those of run signoff-13, whose record gives the table of
power by class and unit, clock cells, sinks gated, timing, clocks, hold
buffers, IR drop, cells, area, wire and overflow against release 1.2. The
main lines are repeated below.

===============================  ==================  ==================
Figure                           Release 1.2         Release 1.3
===============================  ==================  ==================
Power on the workload            96.99 mW            63.64 mW
Clock network, registers         23.51, 34.32 mW     13.75, 10.07 mW
Setup at ss, func / shift        +1.025 / +6.904 ns  +0.423 / +5.763 ns
Hold, worst                      +0.159 ns           +0.144 ns
core_clk at ss, skew             2.593 - 2.879 ns,   2.897 - 3.264 ns,
                                 0.287 ns            0.367 ns
Hold buffers                     29 cells, 0.05%     57 cells, 0.07%
IR drop, worst rail              0.92%               0.59%
Route-stage overflow at 80%      988 edges           2,815 edges
===============================  ==================  ==================
