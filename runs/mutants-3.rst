.. ============================================================================
.. mutants-3.rst : mutant check after the stall run was added
.. ============================================================================

====================================
Run mutants-3: Mutants and Stall Run
====================================

1 Run
=====

The sign-off's mutant check was run alone at commit 0e41823 with four jobs:

.. code-block:: sh

   signoff run signoff/springsnail_upt.toml --only mutants -j 4 --out OUT

It drew the same 30 mutants over all modules and 20 in control logic as the
run before it, from an identical mutated netlist. The bench now has seven
sign-off runs, the six earlier ones and ``+test=stall +seed=4``. The check
took 581 s and passed both draws. The track change of commit ebbfab9 came
after the check had built its bench, and it touches no sign-off run.

2 Cause
=======

The earlier run left four survivors in each draw. Two of the first draw
showed a gap in the top-level runs rather than a mutant that no test can
reach.

- Mutant 5 inverts bit 14 of microphone 2's priming compare, so that
  microphone is primed after one noise-floor update. In every case the six
  microphones prime in the same frame, and ``primed`` waits for all six, so
  an early one never shows.
- Mutant 15 inverts bit 2 of the read pointer that the FIFO writer sees.
  At two of the eight read pointer values the writer then takes the FIFO
  for full with one frame waiting, and at two more with three. The reader
  takes every frame within a few core cycles, so the FIFO never held more
  than one.

3 Fix
=====

The model writes a new case, stall, and the bench runs it as
``+test=stall``. Two event kinds were added that leave the stream running.
One stops core_clk for three frames while the bench holds the APB bus. The
other reads STATUS at a frame and expects the stream live and not primed.

- Four clock stops, at frames 200, 209, 218 and 227, leave three frames
  waiting in the FIFO at four successive read pointer values. A lost frame
  moves the report's trigger lag out of its spread of 1.
- A 40 kHz tone of 3,000 LSB at microphone 2 holds all its lags above
  threshold until its noise-floor updates start at frame 330. The others
  are primed at frame 287. STATUS is read at frame 346, halfway through
  microphone 2's 32 updates, and must show it not primed.

The unit benches gained checks for three more survivors, which the sign-off
does not run: an out-of-step capture in the detector bench (mutant 23),
no overrun while a block is held (mutant 29) and every template read against
the scheduler's port table (mutant 97). The track run now reads the report
count after every pop of a full FIFO (mutant 92).

4 Results
=========

The report of the check gives these lines:

  PASS  mutants      2 of 2 items passed, 581 s

  93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent,
  1 set aside)

  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The caught counts before and after are compared below.

=====================  ============  ============  ======
Draw                   Before        mutants-3     Needed
=====================  ============  ============  ======
All modules            26 of 30      28 of 30      26
Control logic          16 of 20      16 of 20      14
=====================  ============  ============  ======

Each kill was shown on the check's own mutated netlist, built apart in
Verilator, with the new run on and off.

=========  =================  ==========================================================
Mutant     Stall run, seed 4  First failure
=========  =================  ==========================================================
none       pass, 5.1 s
5          fail               STATUS 0x00000007 at frame 346, while one microphone is
                              still priming
15         fail               report 0 lag 0x01b2, expected 0x01b4 (lag spread 1)
=========  =================  ==========================================================

The stall run also passed unmutated with seeds 1, 2, 3, 5, 6 and 7 at duty
cycles of 45 and 55%, and failed on mutants 5 and 15 with seeds 1 to 3 at
both duty cycles. It passed in the four-state simulator with seed 4.

The unit benches were run with changed copies of their units that match the
mutants, and with the unmodified units, in both simulators.

=========  ====================  =====================================================
Mutant     Bench                 Seen with the mutant (both simulators)
=========  ====================  =====================================================
23         detect                0 captures with lag 2000, expected one at 2000
29         bank                  overrun while a block of mic 2 is held
97         bank                  template read en 1 addr 0, expected en 0 addr 0
92         infra_report          count 31, model 15 (the existing bench)
92         track run, Verilator  report count 31 after 1 pops, expected 15
=========  ====================  =====================================================

5 Open and unchecked
====================

Mutants 23, 29, 92 and 97 still survive the sign-off, because their tests
are outside its runs. Mutants 93 and 104 change no port under specified use
and have no test. The verification document gives the reason for each.

The bench's seven runs took 47 s together in the sign-off's bench check,
over its 40 s, while a layout run loaded the machine (load average 9 to 10),
and 40.2 to 44.2 s when run one after another at a load of 7 to 9. On a
nearly idle machine they took 36.5 s, of which the stall run took 5.1 s.
The stall run was not run on the synthesized or routed netlists, and the
unit benches were run at their default lane count only. The mutant check was
not repeated at commit ebbfab9, whose change touches only the track run.
