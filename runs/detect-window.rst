.. ============================================================================
.. detect-window.rst : capture windows with stale ring slots
.. ============================================================================

======================================
Run detect-window: Stale Window Slots
======================================

1 Cause
=======

The picker reads the 256 slots of each ring as lags s-255 to s. Three
cases left other lags in them. With STOP below L - 1, the microphones served
before the trigger's microphone in its block round had already written
lags t+1 to t+L-1 over the slots of lags 256 earlier, inside the window.
After a restart, arming needed only DET_PRIME floor updates, while the
bank's first block has n = r + 255, so the first window could reach slots
written before the restart. The lags after s were not written while a
capture held the rings, so a capture soon after the previous one read
slots that still held lags 256 older.

2 Change
========

Each microphone keeps the run of lags stored since the last restart. A lag
triggers only when every run reaches back to s-255 and no microphone has
stored a lag after s. Lags after s, up to s + 64, are written to staging
words in the unused fourth row of each window macro and copied into the
ring by port 0 before the microphone's next block once the capture has
ended. Detection arms again only after every copy. A gap in a run before its
microphone reaches s abandons the capture. The detector model follows bit
for bit (commit 882d24c).

3 Cases
=======

The detector bench runs the chirp stream and three new case folders, each
at four lanes (bench detect) and at five (bench detect_l5). Each case was
run on the new bench with the previous detector, whose only change was the
two new ports tied off, and with ``+only=`` to run one folder. The first
capture lines that Verilator printed are given.

==============  ========================================  ===============================================
Case            Stimulus                                  Previous detector
==============  ========================================  ===============================================
detect_stop     STOP 0, HOLDOFF 300, DET_PRIME 16: twelve 3 captures seen where the model has 2 (the
                triggers at a round's first lag, weak     triggers of microphones 1 to 5 are refused);
                samples at the others' next lags          the same at five lanes
detect_restart  DET_PRIME 0, STOP 10: pulses every 16     capture at lag 078b with every microphone
                lags with detection off, a restart, a     found (arrivals -3760 to -3680), where the
                pulse in the second round after it        model refuses it and captures at lag 08af with
                and another 300 lags later                microphone 3 alone; 078d at five lanes
detect_soon     STOP 20, HOLDOFF 0: a second trigger 40   ring lag 0556 of microphone 1 reads 0000 where
                lags after the previous stop lag          the model has 085c, arrival 0 (not found)
                                                          where the model has -608; five pairs, each
                                                          second capture missing microphone b, also at
                                                          five lanes
==============  ========================================  ===============================================

With the new detector both benches pass in both simulators, and the four-
state simulator passes them for seeds 1 to 8. The chirp stream's captures,
arrivals and status are unchanged, and 18 of its lags (23 at five lanes)
are now staged and copied where they were dropped. The top-level model,
run on every case of the locked testbench, gives expected reports equal
to its expect.hex files, and the locked testbench passed 17 of 17 items.

Three faults, each planted in a copy of the RTL, failed the detect bench in
both simulators: the window test taken off the trigger
(detector_window_test_removed), staging writes removed
(detector_staging_off) and the copy never started (detector_copy_skipped).
They are faults of the sign-off's faults check.
