.. ============================================================================
.. detect.rst : detector and earliest-path picker
.. ============================================================================

13 Detector
===========

The detector (``upt_detector``) takes each block of L correlation sums from
the bank and works through its lags one at a time on a single shared
datapath. For every lag it forms a 16-bit magnitude, compares it with a
threshold derived from the microphone's noise floor, writes it into the
microphone's 256-lag ring in a window macro and updates the noise floor.
The first lag above threshold while detection is armed triggers a capture,
which freezes all six rings a fixed number of lags later and hands them to
the picker.

13.1 Ports and timing
---------------------

The ports are those of sections 5.3 and 5.5, with ``res_i`` and ``res_q``
40L bits wide. The res_* inputs are read directly from the bank's result
register, which holds them until the next ``res_valid``.

A block is processed in 31L + 1 cycles, 125 at L = 4 and 156 at L = 5, which
is well inside the 255 cycles between blocks. A block whose microphone holds
staged lags starts after their copy, at most 68 cycles (section 13.5). Each
lag passes through the steps below.

=========  ===============================================================
Step       Operation
=========  ===============================================================
0          load lane l of res_i and res_q, load the threshold multiplier, lag + STOP
1          absolute values, lag differences to the stop and trigger lags, window test
2 to 25    twelve CORDIC iterations, each a shift step and a rotate step
1 to 16    threshold product, one shift-and-add per step, alongside
26, 27     shift by MAG_SHIFT, saturate
28         threshold test, trigger, capture bookkeeping, ring write
29, 30     noise floor and priming update
=========  ===============================================================

A ``res_valid`` that comes while a block is still being processed or copied
starts the new block and drops the rest of the old one. A ``restart`` drops
the block under way.

13.2 Magnitude
--------------

The magnitude is the length of the vector (yI, yQ) times the CORDIC gain,
shifted and saturated. With x0 = \|yI\| and y0 = \|yQ\|, twelve vectoring
iterations are run for i = 0 to 11, where every shift is arithmetic (floor):

- if y >= 0, then x' = x + (y >> i) and y' = y - (x >> i)
- otherwise, x' = x - (y >> i) and y' = y + (x >> i)

The result is mag = min(x12 >> MAG_SHIFT, 65535). The gain is
prod(sqrt(1 + 2^-2i)) = 1.6468, the residual angle is at most atan(2^-11), so
the relative error against 1.6468 sqrt(yI^2 + yQ^2) is below 2e-7 apart from
the floors.
x stays below 2^41 and y within a signed 42-bit range.

An exact length matters for the picker. With the magnitude max + 3/8 min,
whose error swings by about 10% as the phase turns from lag to lag, the model
placed a noise-free chirp arrival up to 1.5 samples early, because the ripple
makes false local peaks on the rising edge. With the CORDIC magnitude the
error was at most 2/16 sample (section 14.3).

13.3 Noise floor and threshold
------------------------------

Each microphone has a noise floor F, an unsigned 16.16 number cleared by
reset and by ``restart``. The threshold of a lag is computed from F before
that lag's update:

  T = (max(F >> 16, 16) * THRESH) >> 8

where THRESH is unsigned 8.8. A lag is above threshold when mag > T. The
minimum floor of 16 keeps a zero or tiny floor from triggering on small
values, so no magnitude below 16 * THRESH / 256 (512 at the default) can
trigger.

Every lag that is not above threshold updates the floor as an exponential
average with a time constant of 2^NF_SHIFT lags:

  F' = F + ((mag * 2^16 - F) >>> NF_SHIFT)

with a 33-bit signed difference and an arithmetic shift. Lags above
threshold leave the floor unchanged.

The long time constant turns the test into a detector of a sudden rise. The
correlation of a coded burst climbs slowly over about 255 lags as the burst
enters the template window, and then its main lobe rises within a few lags.
The floor follows the slow climb, so only the main lobe crosses the
threshold, and the trigger lag t comes a few lags before the correlation
peak.

13.4 Priming, trigger and capture
---------------------------------

Every noise-floor update of microphone m counts toward its priming until the
count reaches DET_PRIME (at least one update). ``primed`` is 1 once all six
microphones are primed since the last restart. Detection is armed when it is
primed, DET_EN is 1, no capture is pending, the hold-off has passed and no
staged lag waits to be copied.

Each microphone keeps the run of lags that it has stored since the last
restart, as the last lag stored and the number of consecutive lags up to it,
counted to 256. A lag is stored when it is written to the ring or to the
staging area. A stored lag that does not follow the run's last lag starts a
new run of one, and a lag that is not stored ends the run. A restart ends
every run.

The lags are taken in processing order, blocks in the order the bank
finishes them and lanes in order within a block. At each lag the detector
applies these rules in turn.

1. The hold-off has passed once a lag with (lag - t) >= HOLDOFF is processed,
   where the difference is the signed 16-bit lag difference and t is the
   last trigger lag. A HOLDOFF above 32,767 is never reached.
2. If detection is armed, the lag is above threshold and the window is whole,
   the capture starts at t = lag, with the stop lag s = t + STOP for all six
   rings. The window is whole when, for every microphone, the last lag stored
   (this lag, for its own microphone) is at or before s and its run reaches
   back to s-255: run length + (s - last lag) >= 256.
3. The magnitude is written to the ring unless a capture is pending and the
   lag is later than s. A lag from s+1 to s+64 is then written to the
   staging area, and a later lag is not stored.
4. While a capture is pending and not complete, microphone m is done once it
   processes a lag at or after s. A lag that does not continue m's run before
   m is done abandons the capture. When all six are done, ``cap_valid``
   pulses with ``cap_lag`` = t, and every ring then holds lags s-255 to s,
   each processed since the last restart.
5. The floor is updated if the lag is not above threshold.

The rings stay frozen from completion until ``pick_done``, which ends the
capture. A restart does not end a complete capture (section 13.7). Once the
capture has ended, each microphone's staged lags are copied into its ring
before its next block, and detection arms again only when every microphone
has taken its copy. ``capturing`` is 1 from the trigger until ``pick_done``
or the abandon. STOP is read with the trigger lag and must not change until
``pick_done``, because the picker reads it again.

The hold-off is counted from t, not from ``pick_done``. Once one microphone
has processed lag t + HOLDOFF, the microphones served after it in the same
block round can trigger, so the next trigger comes no earlier than lag
t + HOLDOFF - (L - 1), and no earlier than one block round after
``pick_done`` when lags were staged.

13.5 Ring write
---------------

The magnitude of lag n of microphone m is written to window macro m / 3 at
word (m mod 3) * 128 + n[7:1], in bits 15:0 with ``win_wmask0`` = 4'b0011
when n[0] is 0 and bits 31:16 with 4'b1100 when it is 1. ``win_wdata0``
carries the magnitude in both halves. The write is issued in the cycle after
step 28 and appears on the port for one cycle.

A lag n from s+1 to s+64 that comes while a capture holds the rings is
written in the same way to the staging word 384 + (m mod 3) * 32 + n[5:1],
which the picker never reads. The rings are frozen from s until
``pick_done``: at most the rest of a solve that holds the picker (115.1 us,
specification section 2.5), the pick (about 3,220 cycles) and one block
round, which is about 34 lags at 192 kHz and 86.016 MHz, so the staging area
keeps every lag in normal operation.

When the capture has ended, the next block of microphone m starts with the
copy of its staged lags s+1 to s+k. Port 0 reads a staging word
(``win_we0`` = 0) every other cycle, the word is captured beside the macro two
edges later, and the ring word is written three cycles after its read, with
the mask of the halves that hold staged lags. The reads and writes never
meet, and the copy of k lags takes at most 2 ceil((k + 1) / 2) + 2 cycles,
68 for k = 64, before step 0 of the block's first lane.

13.6 Defaults
-------------

The provisional reset values of section 6 do not suit a burst of a few
thousand LSB against a full-scale template. The values below are needed
instead.

===========  ==========  =========================================================
Register     Reset       Fields
===========  ==========  =========================================================
DET_SCALE    0x20000916  MAG_SHIFT 22, NF_SHIFT 9, THRESH 32.0
DET_PRIME    0x00000400  1024 lags, two time constants of the floor
DET_STOP     0x02BC00F0  STOP 240, HOLDOFF 700
PICK_FRAC    0x0000009A  0.6 (unchanged)
===========  ==========  =========================================================

MAG_SHIFT 22 puts a full-scale sinusoid matched to a full-scale template at
about 54,000, just below saturation, and a 3,000 LSB burst at about 4,950.
With STOP 240 the window holds lags t-15 to t+240. The arrivals at the six
microphones spread over at most 211 lags (the 377 mm diagonal of the tablet
at 1.786 mm per sample), so every arrival is captured when the trigger comes
no more than 28 lags before the earliest peak.

The defaults were chosen from model runs with a full-scale 25 to 45 kHz
chirp template and one burst after priming. The trigger came 4 to 6 lags
before the correlation peak for bursts of 1,000 to 16,000 LSB against noise
of 20 to 300 LSB rms. A 1,000 LSB burst in 300 LSB of noise and every 300 LSB
burst were missed. With the provisional THRESH of 3.0 the trigger came about
252 lags early for bursts of 3,000 LSB and more, because the first sidelobes
already pass three times the floor. With NF_SHIFT 4 no burst triggered,
because the floor followed the main lobe too.

At the pen's highest rate the margin is far smaller, because each burst's
slow rise lifts the floor before the next. With the reset settings, bursts
of 6,500 LSB 800 lags apart (240 a second) and noise of 30 LSB rms, the peak
stood 2.28 to 2.36 times above the threshold at the six microphones for the
first burst, 1.42 to 1.47 for the second and 1.06 to 1.19 from the fifth on.
With levels drawn from 5,000 to 8,000 LSB, 19 of 32 bursts passed the
threshold at no microphone (run floor-rate, ``python3 model/upt_detect.py
--floor-study``).

13.7 Special cases
------------------

Restart. A ``restart`` drops the block under way, abandons a capture that is
not yet complete, clears every noise floor and priming count, clears the
hold-off, ends every microphone's run and drops the staged lags. The next
capture needs DET_PRIME lags of every microphone first, and a window of lags
processed since the restart. The bank's first block after it has
n = r + 255 (specification section 4.3), so the first trigger comes at
t >= r + 510 - STOP at the earliest.

A complete capture survives the restart. The picker does not see the
restart and goes on reading, and the bank can still deliver a block whose
taps were read before the restart. So ``complete`` and ``capturing`` stay 1
until ``pick_done``, and the rings stay frozen. Every lag of such a block is
later than s, so it is not written. A restart in the cycle of ``pick_done``
ends the capture.

Detection off. Clearing DET_EN disarms detection, but a capture under way
completes and is picked. The floors keep updating.

Stop lag within the trigger's round. The microphones served before the
trigger's microphone in its block round have already stored that round's
lags. With STOP below L - 1 one of them can lie after s, and the lag does
not trigger. A later lag of the same burst whose window is whole can.

Capture soon after the previous one. The lags after s are staged and copied,
so a capture that triggers soon after the previous one reads them. With
HOLDOFF 0 and STOP 20, a trigger 40 lags after the previous stop lag finds
the lags processed while the previous capture held the rings.

Late echo. An echo whose path is 0.7 m longer arrives about 392 lags after
the trigger. Even when it passes the threshold, it falls within the hold-off
of 700 lags and gives no second capture. With the hold-off removed, the
bench's echo gives a second capture at t + 396.

Weak direct path. A direct path weaker than a later echo in the same window
still wins in the picker when it is a local peak at or above the fraction of
the window maximum.

Floor after a burst. The floor follows the slow rise of each burst's
sidelobes, so just after a burst it can stand about ten times above the
noise level, and it then decays with the time constant of 512 lags. Bursts
800 lags apart find it still raised, which leaves the margin of section 13.6.

Loud background. A background step of more than THRESH above the floor puts
every lag above threshold, so the floor no longer updates and a capture
follows every hold-off. A restart (BANK_EN cleared and set) clears it.

14 Picker
=========

The picker (``upt_picker``) reads each microphone's frozen window, finds its
maximum and the earliest local peak at or above a fraction of that maximum,
interpolates the peak by a parabola to 1/16 sample and reports the six
arrivals to the solver.

14.1 Sequence
-------------

On ``cap_valid`` the picker takes t = ``cap_lag`` and STOP, so the stop lag
is s = t + STOP. For each microphone in turn it makes two sweeps over lags
s-255 to s, oldest first, one port-1 read per cycle. The read of lag n goes
to window macro m / 3 at word (m mod 3) * 128 + n[7:1], and its half is
chosen by n[0] when the data returns two cycles later. The first sweep finds
the maximum, eight shift-and-add cycles form the limit, and the second sweep
finds the peak. A microphone takes 537 cycles, all six about 3,220 cycles
(37.5 us).

``pick_done`` pulses once after the last read of microphone 5 has returned,
nine cycles before ``pick_valid`` rises. ``pick_valid`` stays high until
``pick_ready``, and ``pick_arrival``, ``pick_found`` and ``pick_lag`` hold
their values until then. A ``cap_valid`` that comes before the results are
taken is kept and started when ``pick_ready`` comes, since the detector keeps
its rings frozen meanwhile.

14.2 Earliest peak
------------------

Let w[0] to w[255] be the window of one microphone, w[0] at lag s-255, and
M its maximum. Index i (1 to 254) is a peak when

  w[i] >= w[i-1],  w[i] > w[i+1]  and  256 w[i] >= PICK_FRAC * M

with PICK_FRAC unsigned 0.8. The picker takes the smallest such i. On a
plateau this is its last sample. The first and last samples are never
peaks, because the parabola needs both neighbours. ``pick_found[m]`` is 0 and
the arrival is 0 when no index qualifies, which includes a window of zeros
since a peak must exceed its right neighbour.

14.3 Interpolation
------------------

With a = w[i-1], b = w[i], c = w[i+1] and D = 2b - a - c, the vertex of the
parabola through the three points lies (c - a) / 2D samples from i. The
offset in sixteenths is rounded half away from zero:

  q = floor((16 \|c - a\| + D) / 2D),   delta = q if c >= a, otherwise -q

The peak rule gives D >= 1 and \|c - a\| <= D, so q is at most 8 and delta
lies in [-8, +8] without clamping. delta = -8 occurs when a = b. The
quotient comes from a four-step restoring divider.

For three samples that lie exactly on a parabola, q = floor(16 \|v\| + 1/2)
for the true vertex offset v, so the result is the vertex rounded to the
nearest 1/16 sample, within 1/32 sample. Magnitudes are integers, and the
shape of a correlation peak is not a parabola, so real errors are larger.
In the model, a noise-free burst of the chirp template at 16 fractional
delays gave errors of 0 to 2/16 sample at 300, 3,000 and 20,000 LSB.

14.4 Arrival
------------

The arrival of microphone m is a signed count of 1/16 samples from the
trigger lag t:

  pick_arrival[16m+15:16m] = 16 (s - 255 + i - t) + delta = 16 (STOP - 255 + i) + delta

It lies between -4,072 and +4,072.

14.5 Verification
-----------------

The model ``model/upt_detect.py`` gives the ``Detector`` class and the
``pick`` function, bit-exact to the RTL. Run with a folder it writes the
unit bench cases to ``tests/cases/detect``, and ``--lanes 5`` writes them for
five lanes.

The bench ``detect_tb`` drives the detector from the cases, with the picker
and both window wrappers (kit macro model) behind it, and a second picker on
windows that the bench loads directly. It checks every window write in
order, the status after every block, the ring contents and ``cap_lag`` of
each capture, and the arrivals, found flags and ``pick_lag``. The model
names the block after which each capture is picked. The bench checks that
``pick_done`` has not come before that block is processed. Control
outputs must never be unknown after reset. Blocks come 255 cycles apart. The
cases cover the items below.

=====================================================================  ==========================================
Case                                                                   Expected
=====================================================================  ==========================================
Sums at +-2^39, 0 and -1, MAG_SHIFT 0, 21, 38 and 40, detection off    magnitudes as the model, saturated at 65535
Direct path at 0.8 of an echo 25 lags later                            capture, each arrival on the direct path
Echo 392 lags after the trigger, above threshold                       no capture within the hold-off
Burst after the hold-off, restart mid-block 110 lags later             no cap_valid, priming again
Burst after priming again                                              capture and arrivals as the model
Restart while the picker reads that capture, then a block of           no ring write, capturing stays 1, arrivals
microphone 5 with full-scale sums                                      of the frozen windows
Plateaus, zero and rising windows, peaks at index 1 and 254, a = b     index, rounding and found flags as the model
Random windows, STOP 0 to 255, fraction 0 to 255, saturated peaks      arrivals as the model
Lags through the 16-bit wrap                                           as the model
=====================================================================  ==========================================

The results are listed below.

====================================================  ======================================================
Run                                                   Result
====================================================  ======================================================
Simulator, four states, L = 4                         PASS, 12,300 lags, 3,072 blocks, 2 captures, 6 picks
Simulator, four states, L = 5                         PASS, 12,285 lags, 2,454 blocks, 2 captures, 6 picks
Simulator, random start state of both units, 2 seeds  PASS
Simulator, L = 4 seeds 1 to 4, L = 5 seeds 1 to 3     PASS
Verilator, random start state, same seeds             PASS
One magnitude or one arrival changed in the cases     FAIL, first mismatch reported
Hold-off removed from the RTL                         FAIL, a capture on the late echo
Peak rule w[i] > w[i+1] changed to >=                 FAIL, plateau and saturated cases
Restart clears a complete capture                     FAIL, ring writes under the picker, microphone 5
                                                      arrival -200 instead of 1,520 at L = 4
====================================================  ======================================================

A restart in the same cycle as ``pick_done`` is not covered by the bench.

Each unit was also synthesized alone at ss, 1.60 V, 100 C with the core
clock of 11.63 ns of release 1.3, registers kept as in the flow. This was
not made again at 10.17 ns. Both meet the clock by the
synthesis estimate of the layout, which trades its spare time for area.

=============  =====  =========  =============  ==============================
Unit           Cells  Registers  Area (um2)     Spare time if built for speed
=============  =====  =========  =============  ==============================
upt_detector   4,151  759        42,620         3.9 ns
upt_picker     1,906  485        21,866         4.8 ns
=============  =====  =========  =============  ==============================

Plain static timing on the synthesized netlist, with wires by fan-out and
the high-fanout enables not yet buffered, shows negative slack (-2.9 ns and
-0.36 ns), all of it on nets that layout buffers. Timing after layout has not
been run.
