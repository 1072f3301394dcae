.. ============================================================================
.. handoff-equiv.rst : cause and fix of the undecided hand-off netlist proof
.. ============================================================================

=============================================
Run handoff-equiv: Hand-off Netlist Proof
=============================================

1 Cause
=======

On release 1.3 the read-back proof of the hand-off netlist against the RTL
(``make views-check``, the same job and synthesis stages as the passing
proof of the placed netlist) ended undecided after 900 s, and after
2,700 s in a trial, with 1,560 registers without a partner. The runs below
were made on release 1.3's netlists (build of run release-1.3), each with
the project's job against the RTL unchanged, on four threads. Each changes
only which cell drives the clock pins of one group of registers, and puts
every other register clock pin back on its driver in the placed netlist
(the original gate's output, or core_clk).

==================================================  ======  ===============================
Clock pins of the group                             Exit    Wall time (budget), report
==================================================  ======  ===============================
hand-off netlist as written                         2       741 s (900 s), 1560 registers
                                                            without partner
every register on its placed-netlist driver         0       23 s (300 s)
detector registers alone on their leaf pairs        2       293 s (300 s), the same 1560
vector_x to part_y on one copy's leaf buffer        2       292 s (300 s), ``u_cell_copy1``
                                                            without partner
report FIFO entry 0 on its gate and 32 copies       2       295 s (300 s)
report FIFO entry 0 on its gate's own leaf buffer   0       21 s (200 s)
report FIFO entry 0 on one copy's leaf buffer       0       166 s (200 s), only by the
                                                            search without the stages
==================================================  ======  ===============================

The last two rows differ only in which of two gate cells, wired alike,
drives the leaf buffer, so the copy alone decides it. Each copy of a
register clock gate (``NAME.u_cell_copyN``, made by the tree stage) holds a
latch that no synthesis stage names, so the stages cannot pair the registers
behind it. The detector's registers were only the first in the list; leaf
buffers, hold, antenna and repair buffers and the RTL are not the cause.

2 Fixes tried
=============

A proof in two steps, the placed netlist against the RTL and the hand-off
netlist against the placed one with a job of its own and no hints, passed
on release 1.3 in 24 s and 16 s. On release 1.4's hand-off netlist the
second step ended undecided after 900 s:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate u_corr_bank.g_delay[1].u_gate_tmpl.u_cell_copy1, ... and 252 more
   diagnosis: 1337 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 529 s

The job's clock gating options, the placed netlist as a further hint stage,
renamed copies and a map from each copy to its gate did not make the
one-step job decide on release 1.3.

3 Fix
=====

scripts/handoff_gate_copies.py checks that each copy is its gate's cell, in
any size, and that its clock, enable and test enable come from the gate's
own sources through buffers, delay cells and inverter pairs alone, and then
gives the copy's leaf buffer to the gate. A copy so checked gives its gate's
clock in every cycle. The unchanged job, with the same claim, stages and
budget, then proves the merged netlist against the RTL. On release 1.4's
hand-off netlist (commit 71ab111, the views of run signoff-14's layout):

.. code-block:: text

   gate copies: PASS, 1025 copies of 73 gates each on its gate's clock, enable and test enable, merged into ...
   Verdict: EQUIVALENT (exit 0)
   equiv check: PASS, build/handoff/springsnail_upt.v with its gate copies merged proved equal to the RTL

The check took 21 s. It failed on two bad inputs: the hand-off netlist with
pready's output buffer made an inverter (the job ends NOT-EQUIVALENT, exit
1), and the netlist with one copy of report FIFO entry 0's gate given entry
1's enable (the script fails: ``GATE comes from _00836_ (direct), its
gate's from _00832_ (direct)``).
