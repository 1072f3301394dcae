.. ============================================================================
.. bench-tickets.rst : bench run time with one APB ticket trigger
.. ============================================================================

=====================================
Run bench-tickets: Bench Run Time
=====================================

1 Run
=====

The sign-off's bench check was run at commit 6ce11fa on the bench as
committed and on the bench with the change below, each alone on a nearly
idle machine (load average about 1.3):

.. code-block:: sh

   signoff run signoff/springsnail_upt.toml --only design,bench --out OUT

Both passed every item. The first reported the runs over the budget:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 34 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The second gave no note. The built binary was also run for each plusargs
line, one after another, to split the build from the runs. Verilate takes
about 3 s and the C++ build about 16 s in the check, and neither counts
toward the 40 s.

2 Cause
=======

The simulated time of each run is set by its case. In each stream run the
reset, template load and register writes take about 52 us, the case's
frames take 97.6 to 99.1% of the run, and the end of the run takes 20 to
25 us (the last four frames, which catch an extra report, and the final
STATUS read). No wait of the bench is long enough to matter.

A profile of the stall run showed about 80% of the time in the simulator's
trigger and coroutine bookkeeping (VlTriggerScheduler::resume 24%,
moveToResumeQueue 15%, timing_resume 11%, timing_ready 6%, trigger evaluation
23%), and little in the design. Verilator inlines every task call, and the APB
master waited for its turn with ``wait (ticket_serving == ticket)`` on the
task's own ``ticket``. Each of the 183 calls of ``apb_transfer`` and the 5 of
``stop_core_clock`` became a trigger of its own, and all 226 trigger queues
were visited at every time step.

3 Fix
=====

Both tasks now wait with ``while (ticket_serving != ticket)
@(ticket_serving);``, which gives one trigger for every call. The build has
39 trigger queues, of which 28 are the SRAM models' edges and delays. The
logs of all seven runs, and of the track run, are the same as before apart
from the run times.

4 Results
=========

The figures below are the walltimes that each run prints, from the two
bench checks.

=========================================  =========  ========  =======
Run                                        Simulated  Before    After
=========================================  =========  ========  =======
+test=workload                             5.62 ms    10.5 s    3.1 s
+test=first_fix +duty=55                   4.94 ms    9.1 s     3.3 s
+test=resets +duty=45 +seed=2              7.91 ms    13.0 s    5.2 s
+test=registers +seed=3 ...                0.26 ms    0.43 s    0.20 s
+test=apb_resets +seed=1                   0.33 ms    0.47 s    0.23 s
+test=apb_resets +seed=2                   0.33 ms    0.94 s    0.26 s
+test=stall +seed=4                        3.02 ms    6.9 s     1.9 s
Total                                      22.4 ms    41.2 s    14.2 s
=========================================  =========  ========  =======

One after another from the built binary the seven runs took 44.3 s before
and 11.7 s after. With four cores for the check and a load average of about
6 they took 20.0 s. The track run took 57.3 s before and 17.8 s after, at a
load average of about 4 to 6. The seven runs also pass in the four-state
simulator.

The coverage check gives 98.0% of lines (1,390 of 1,418) and 96.0% of
branches (705 of 734), as on the bench as committed. The mutant check with
four jobs took 418 s and caught 28 of 30 and 16 of 20, with the survivors
of run mutants-3 (23, 29, 92, 93, 97 and 104). The mutant check on the bench
as committed was not run again.
