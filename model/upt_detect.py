# ============================================================================
# upt_detect.py : bit-accurate model of the detector and picker
# ============================================================================

import argparse
import math
import pathlib
import random

import upt_corr

MICS = 6
RING = 256
STAGE = 64
LAG_MASK = 0xFFFF
MAG_MAX = 0xFFFF
NF_MIN = 16
CORDIC_STEPS = 12
ALL_MICS = (1 << MICS) - 1


def signed_lag(difference):
    """Return a 16-bit lag difference taken as signed."""
    difference &= LAG_MASK
    return difference - 0x10000 if difference & 0x8000 else difference


def magnitude(yi, yq, mag_shift):
    """Return the 16-bit magnitude of one (yI, yQ) pair, CORDIC gain included."""
    x = abs(yi)
    y = abs(yq)
    for shift in range(CORDIC_STEPS):
        x_part = x >> shift
        y_part = y >> shift
        if y >= 0:
            x, y = x + y_part, y - x_part
        else:
            x, y = x - y_part, y + x_part
    return min(x >> mag_shift, MAG_MAX)


def threshold(noise_floor, thresh):
    """Return the threshold that a magnitude must exceed, from a 16.16 noise floor."""
    return (max(noise_floor >> 16, NF_MIN) * thresh) >> 8


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

class Detector:
    """Per-lag magnitude, noise floor, trigger and ring capture of the six microphones."""

    # Where a lag's magnitude goes
    DROPPED = 0
    RING_WRITE = 1
    STAGED = 2

    def __init__(self, mag_shift=22, nf_shift=9, thresh=0x2000, prime=1024,
                 stop=240, holdoff=700, enable=True):
        """Take the DET_SCALE, DET_PRIME and DET_STOP fields and DET_EN."""
        self.mag_shift = mag_shift
        self.nf_shift = nf_shift
        self.thresh = thresh
        self.prime = prime
        self.stop = stop
        self.holdoff = holdoff
        self.enable = enable
        self.rings = [[None] * RING for _ in range(MICS)]
        self.stages = [[None] * STAGE for _ in range(MICS)]
        self.complete = False
        self.capturing = False
        self.capture = None
        self.trigger_lag = 0
        self.stop_lag = 0
        self.restart()

    def restart(self):
        """Abandon a capture that is not complete, clear the noise floors and history and start priming again."""
        self.noise_floor = [0] * MICS
        self.prime_count = [0] * MICS
        self.primed_mics = 0
        self.holdoff_pending = False
        self.done_mics = 0
        # Lags written since the restart, as a run ending at run_last
        self.run_last = [0] * MICS
        self.run_length = [0] * MICS
        # Lags after s held in the staging area, and whether they wait to be copied
        self.stage_last = [0] * MICS
        self.stage_ready = [False] * MICS
        # A complete capture stays frozen for the picker until pick_done
        if not self.complete:
            self.capturing = False
            self.capture = None

    @property
    def primed(self):
        """Return whether every microphone has finished priming."""
        return self.primed_mics == ALL_MICS

    @property
    def armed(self):
        """Return the armed status as the detector shows it between lags."""
        return (self.primed and self.enable and not self.capturing and not self.holdoff_pending and
                not any(self.stage_ready))

    def whole(self, mic, lag, stop_lag):
        """Return whether every ring would hold lags s-255 to s, written since the restart, for a trigger at lag."""
        for other in range(MICS):
            if other == mic:
                contiguous = self.run_length[mic] and lag == (self.run_last[mic] + 1) & LAG_MASK
                length = min(self.run_length[mic] + 1, RING) if contiguous else 1
                last = lag
            else:
                length = self.run_length[other]
                last = self.run_last[other]
            ahead = (stop_lag - last) & LAG_MASK
            if length == 0 or ahead >= 0x8000 or length + ahead < RING:
                return False
        return True

    def start_block(self, mic):
        """Copy the microphone's staged lags into its ring before its block; return the copied (lag, mag) pairs."""
        if not self.stage_ready[mic]:
            return []
        copied = []
        for offset in range(1, self.stage_last[mic] + 1):
            lag = (self.stop_lag + offset) & LAG_MASK
            mag = self.stages[mic][lag % STAGE]
            self.rings[mic][lag % RING] = mag
            copied.append((lag, mag))
        self.stage_ready[mic] = False
        self.stage_last[mic] = 0
        return copied

    def release(self):
        """End the capture and mark every staging area with lags for copying."""
        self.capturing = False
        self.complete = False
        self.capture = None
        self.done_mics = 0
        self.stage_ready = [last != 0 for last in self.stage_last]

    def process(self, mic, lag, yi, yq):
        """Process one lag and return (magnitude, kind); a completed capture sets self.capture."""
        lag &= LAG_MASK
        mag = magnitude(yi, yq, self.mag_shift)
        above = mag > threshold(self.noise_floor[mic], self.thresh)

        if self.holdoff_pending and signed_lag(lag - self.trigger_lag) >= self.holdoff:
            self.holdoff_pending = False
        pending = self.capturing and not self.complete
        stop_lag = (lag + self.stop) & LAG_MASK
        if self.armed and above and self.whole(mic, lag, stop_lag):
            self.capturing = True
            self.complete = False
            self.done_mics = 0
            self.trigger_lag = lag
            self.stop_lag = stop_lag
            self.holdoff_pending = True

        past_stop = signed_lag(lag - self.stop_lag)
        if not self.capturing or past_stop <= 0:
            kind = self.RING_WRITE
            self.rings[mic][lag % RING] = mag
        elif past_stop <= STAGE:
            kind = self.STAGED
            self.stages[mic][lag % STAGE] = mag
            self.stage_last[mic] = past_stop
        else:
            kind = self.DROPPED

        contiguous = self.run_length[mic] and lag == (self.run_last[mic] + 1) & LAG_MASK
        if kind == self.DROPPED:
            self.run_length[mic] = 0
        elif contiguous:
            self.run_length[mic] = min(self.run_length[mic] + 1, RING)
        else:
            self.run_length[mic] = 1
        self.run_last[mic] = lag

        # A gap before the stop lag leaves a stale slot in the window
        if pending and not self.done_mics >> mic & 1 and not (kind != self.DROPPED and contiguous):
            self.release()
        elif self.capturing and not self.complete and past_stop >= 0:
            self.done_mics |= 1 << mic
            if self.done_mics == ALL_MICS:
                self.complete = True
                self.capture = (self.trigger_lag, self.windows())

        if not above:
            difference = (mag << 16) - self.noise_floor[mic]
            self.noise_floor[mic] += difference >> self.nf_shift
            if not self.primed_mics >> mic & 1:
                self.prime_count[mic] += 1
                if self.prime_count[mic] >= self.prime:
                    self.primed_mics |= 1 << mic
        return mag, kind

    def windows(self):
        """Return each ring's lags s-255 to s, oldest first."""
        first = self.stop_lag - (RING - 1)
        return [[self.rings[mic][(first + k) % RING] for k in range(RING)] for mic in range(MICS)]

    def pick_done(self):
        """Release the rings after the picker has read them."""
        if self.complete:
            self.release()


# ----------------------------------------------------------------------------
# Picker
# ----------------------------------------------------------------------------

def interpolate(left, centre, right):
    """Return the parabola vertex offset in sixteenths, rounded half away from zero."""
    curvature = 2 * centre - left - right
    quotient = (16 * abs(right - left) + curvature) // (2 * curvature)
    return quotient if right >= left else -quotient


def pick_window(window, fraction):
    """Return (index, offset) of the earliest peak at or above the fraction, or None."""
    limit = fraction * max(window)
    for index in range(1, RING - 1):
        left, centre, right = window[index - 1:index + 2]
        if centre >= left and centre > right and 256 * centre >= limit:
            return index, interpolate(left, centre, right)
    return None


def pick(windows, t, stop, fraction):
    """Return (arrivals, found) of the six windows; arrivals are signed sixteenths from lag t."""
    arrivals = []
    found = []
    for window in windows:
        peak = pick_window(window, fraction)
        if peak is None:
            arrivals.append(0)
            found.append(False)
            continue
        index, offset = peak
        arrivals.append(16 * (stop - (RING - 1) + index) + offset)
        found.append(True)
    return arrivals, found


# ----------------------------------------------------------------------------
# Unit bench cases
# ----------------------------------------------------------------------------

LANES = 4
FIRST_LAG = 0xFC00
SAMPLE_SPAN = 2304
BENCH_PRIME = 300
NOISE_RMS = 20


def chirp_template():
    """Return a full-scale 25 to 45 kHz chirp template as lists (TI, TQ)."""
    taps = upt_corr.TAPS
    rate = 192000.0
    sweep = (45000.0 - 25000.0) / (taps / rate)
    tmpl_i = []
    tmpl_q = []
    for k in range(taps):
        time = k / rate
        phase = 2 * math.pi * (25000.0 * time + 0.5 * sweep * time * time)
        tmpl_i.append(round(32767 * math.cos(phase)))
        tmpl_q.append(round(-32767 * math.sin(phase)))
    return tmpl_i, tmpl_q


def add_burst(samples, tmpl_i, start, amplitude):
    """Add a copy of the template's I part starting at sample index start."""
    for k, tap in enumerate(tmpl_i):
        samples[start + k] += (amplitude * tap) // 32767


def bench_samples(tmpl_i, seed=7):
    """Return six sample lists, indexed from FIRST_LAG - 255, with the bench bursts."""
    generator = random.Random(seed)
    samples = []
    for mic in range(MICS):
        trace = [round(generator.gauss(0, NOISE_RMS)) for _ in range(SAMPLE_SPAN)]
        delay = 9 * mic
        # First burst: a weaker direct path, a stronger echo 25 lags later and a late echo 392 lags later
        add_burst(trace, tmpl_i, 380 + delay, 2400)
        add_burst(trace, tmpl_i, 405 + delay, 3000)
        add_burst(trace, tmpl_i, 380 + 392 + delay, 4000)
        # Second burst, interrupted by a restart
        add_burst(trace, tmpl_i, 1180 + delay, 6000)
        # Third burst after priming again
        add_burst(trace, tmpl_i, 1720 + 2 * delay, 3000)
        samples.append([max(-32768, min(32767, value)) for value in trace])
    return samples


def run_bench_case(detector, blocks, restart_block, late_capture, fraction, late_block=None, enables=None):
    """Run the blocks through a detector; return per-lag results, per-block status, captures and the late block.

    The picker of capture number late_capture is still reading when a restart
    comes just before a later block of microphone 5. That block, a result
    whose taps were read before the restart, is given full-scale sums here,
    so a ring written under the picker changes its pick.
    """
    per_lag = []
    status = []
    captures = []
    copies = []
    waiting = None
    for number, (mic, lag, sums) in enumerate(blocks):
        if enables is not None:
            detector.enable = enables[number]
        # The restart comes just after this block is presented, so the whole block is abandoned
        if number == restart_block:
            detector.restart()
        else:
            if number == late_block:
                detector.restart()
            copies.extend((number, mic, copied_lag, mag) for copied_lag, mag in detector.start_block(mic))
            for lane, (yi, yq) in enumerate(sums):
                per_lag.append(detector.process(mic, lag + lane, yi, yq))

        # Completion
        if waiting is None and detector.capture is not None:
            t, windows = detector.capture
            pick_block = number
            if late_capture is not None and len(captures) == late_capture:
                late_block = next(later for later in range(number + 2, len(blocks)) if blocks[later][0] == MICS - 1)
                full_scale = [((1 << 39) - 1, (1 << 39) - 1)] * len(sums)
                blocks[late_block] = (MICS - 1, blocks[late_block][1], full_scale)
                pick_block = late_block + 1
            waiting = (number, pick_block, t, windows)

        # Picker done after the pick block
        if waiting is not None and number == waiting[1]:
            completion, pick_block, t, windows = waiting
            assert detector.windows() == windows, "rings changed before pick_done"
            arrivals, found = pick(windows, t, detector.stop, fraction)
            captures.append((completion, pick_block, t, windows, arrivals, found))
            detector.pick_done()
            waiting = None
        status.append(int(detector.primed) | int(detector.armed) << 1 | int(detector.capturing) << 2)
    return per_lag, status, captures, copies, late_block


def picker_cases(seed=11):
    """Return directed picker cases as (t, stop, fraction, windows)."""
    generator = random.Random(seed)

    def parabola(vertex, height, width):
        return [max(0, round(height - width * (k - vertex) ** 2)) for k in range(RING)]

    shaped = []
    plateau = [10] * RING
    plateau[100:104] = [500, 700, 700, 300]
    shaped.append(plateau)
    shaped.append([0] * RING)
    shaped.append(list(range(RING)))
    edges = [50] * RING
    edges[0:3] = [100, 400, 90]
    edges[253:256] = [80, 400, 100]
    shaped.append(edges)
    flat_left = [20] * RING
    flat_left[60:63] = [900, 900, 100]
    shaped.append(flat_left)
    level = [0] * RING
    level[30:33] = [100, 154, 100]
    level[200:203] = [100, 256, 100]
    shaped.append(level)

    cases = [(0xFFF0, 240, 0x9A, shaped)]
    saturated = [[MAG_MAX if 120 <= k <= 122 else 1000 for k in range(RING)] for _ in range(MICS)]
    cases.append((0x1234, 255, 0xFF, saturated))
    for stop, fraction in ((0, 0x00), (200, 0xCC), (255, 0x80), (17, 0x9A)):
        windows = []
        for _ in range(MICS):
            window = [generator.randrange(0, 400) for _ in range(RING)]
            first = parabola(generator.uniform(10, 120), generator.randrange(2000, 9000), generator.uniform(20, 400))
            later = parabola(generator.uniform(130, 250), generator.randrange(2000, 60000), generator.uniform(20, 400))
            windows.append([min(MAG_MAX, a + b + c) for a, b, c in zip(window, first, later)])
        cases.append((generator.randrange(0, 0x10000), stop, fraction, windows))
    return cases


def hex_lines(values, digits):
    """Return one line of the given number of hex digits per value."""
    mask = (1 << 4 * digits) - 1
    return [f"{value & mask:0{digits}x}\n" for value in values]


def pulse_sums(value):
    """Return the sums of a lag whose only sample is value, against template word 255 at full scale."""
    return (value * 32767, 0)


def pulse_blocks(first_lag, rounds, lanes, pulses, enable=True):
    """Return rounds of blocks from first_lag, with samples from pulses {(mic, lag): value} and zero elsewhere."""
    blocks = []
    enables = []
    for number in range(rounds):
        for mic in range(MICS):
            lag = (first_lag + number * lanes) & LAG_MASK
            sums = [pulse_sums(pulses.get((mic, (lag + lane) & LAG_MASK), 0)) for lane in range(lanes)]
            blocks.append((mic, lag, sums))
            enables.append(enable)
    return blocks, enables


# Stale-slot cases: MAG_SHIFT 16, NF_SHIFT 9 and THRESH 32.0 put the threshold
# at 512 while the floor stays below 16. A sample x gives a magnitude of
# about 0.82 x.
PULSE_SETTINGS = dict(mag_shift=16, nf_shift=9, thresh=0x2000)
PULSE_BASE = 0x0400
QUIET_ROUNDS = 75


def stop_case(lanes):
    """STOP 0: microphone a triggers at the first lag of a round, the others then hold weak samples."""
    detector = Detector(prime=16, stop=0, holdoff=300, **PULSE_SETTINGS)
    pulses = {}
    first = PULSE_BASE + QUIET_ROUNDS * lanes
    for number in range(12):
        trigger = first + 320 * number
        loud = number % MICS
        pulses[(loud, trigger)] = 3000
        for mic in range(MICS):
            for offset in range(1, lanes):
                if mic != loud:
                    pulses[(mic, trigger + offset)] = 340 + 20 * ((mic + offset) % 7)
    rounds = QUIET_ROUNDS + (12 * 320 + 20) // lanes
    blocks, enables = pulse_blocks(PULSE_BASE, rounds, lanes, pulses)
    return detector, blocks, enables, None


def restart_case(lanes):
    """DET_PRIME 0: rings full of pulses with detection off, a restart, then a pulse in the second round after it."""
    detector = Detector(prime=0, stop=10, holdoff=300, **PULSE_SETTINGS)
    pulses = {}
    for first in range(PULSE_BASE, PULSE_BASE + 600, 16):
        for mic in range(MICS):
            pulses[(mic, first + mic)] = 9000
    filled_rounds = 640 // lanes
    blocks, enables = pulse_blocks(PULSE_BASE, filled_rounds, lanes, pulses, enable=False)

    # The bank's first block after the restart is r + 255, r being the first lag written after it
    written = PULSE_BASE + filled_rounds * lanes + 3
    loud = 3
    pulses = {(loud, written + 255 + 2 * lanes + 1): 3000, (loud, written + 255 + 300 + 1): 3000}
    later, later_enables = pulse_blocks(written + 255, 340 // lanes, lanes, pulses)
    late_block = len(blocks)
    return detector, blocks + later, enables + later_enables, late_block


def soon_case(lanes):
    """STOP 20, HOLDOFF 0: a second trigger 40 lags after the first capture's stop lag."""
    detector = Detector(prime=16, stop=20, holdoff=0, **PULSE_SETTINGS)
    pulses = {}
    for number in range(5):
        stop = PULSE_BASE + QUIET_ROUNDS * lanes + 40 + 420 * number
        first_trigger = stop - 20
        second_trigger = stop + 40
        near = 1 + number % 5
        next_mic = 1 + near % 5
        pulses[(0, first_trigger)] = 3000
        pulses[(0, second_trigger)] = 3000
        pulses[(near, stop - 230)] = 500
        pulses[(near, stop + 2)] = 2600
        pulses[(next_mic, first_trigger + 5)] = 2500
        pulses[(next_mic, second_trigger + 10)] = 2500
    rounds = QUIET_ROUNDS + (40 + 5 * 420) // lanes
    blocks, enables = pulse_blocks(PULSE_BASE, rounds, lanes, pulses)
    return detector, blocks, enables, None


def write_folder(folder, detector, lanes, fraction, directed, per_lag, blocks, enables, restart_block, late_block,
                 status, captures, copies, picks):
    """Write one bench folder: configuration, blocks, per-lag results, status, captures, copies and direct picks."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = ["// Generated by model/upt_detect.py; do not edit.\n"]
    none = 0xFFFFFFFF
    config = [detector.mag_shift, detector.nf_shift, detector.thresh, detector.prime, detector.stop,
              detector.holdoff, fraction, lanes, len(directed), len(blocks),
              none if restart_block is None else restart_block, len(captures), len(per_lag), len(picks),
              none if late_block is None else late_block, len(copies)]
    (folder / "config.mem").write_text("".join(header + hex_lines(config, 8)))

    lines = list(header)
    for shift, mic, lag, sums in directed:
        lines.append(f"{shift:02x}{mic:x}{lag:04x}\n")
        lines.extend(f"{yi & (1 << 40) - 1:010x}{yq & (1 << 40) - 1:010x}\n" for yi, yq in sums)
    (folder / "directed.mem").write_text("".join(lines))

    lines = list(header)
    for (mic, lag, sums), enable in zip(blocks, enables):
        lines.append(f"{int(enable):x}{mic:x}{lag:04x}\n")
        lines.extend(f"{yi & (1 << 40) - 1:010x}{yq & (1 << 40) - 1:010x}\n" for yi, yq in sums)
    (folder / "blocks.mem").write_text("".join(lines))

    # Bit 16 marks a ring write, bit 17 a staged one
    lines = header + [f"{kind:x}{mag:04x}\n" for mag, kind in per_lag]
    (folder / "magnitudes.mem").write_text("".join(lines))

    (folder / "status.mem").write_text("".join(header + hex_lines(status, 1)))

    lines = list(header)
    for completion, pick_block, t, windows, arrivals, found in captures:
        found_bits = sum(int(flag) << mic for mic, flag in enumerate(found))
        lines.extend(hex_lines([completion, pick_block, t, found_bits] + arrivals, 8))
        for window in windows:
            lines.extend(hex_lines(window, 4))
    (folder / "captures.mem").write_text("".join(lines))

    lines = header + [f"{block:04x}{mic:x}{lag:04x}{mag:04x}\n" for block, mic, lag, mag in copies]
    (folder / "copies.mem").write_text("".join(lines))

    lines = list(header)
    for t, stop, pick_fraction, windows in picks:
        arrivals, found = pick(windows, t, stop, pick_fraction)
        found_bits = sum(int(flag) << mic for mic, flag in enumerate(found))
        lines.extend(hex_lines([t, stop, pick_fraction, found_bits] + arrivals, 8))
        for window in windows:
            lines.extend(hex_lines(window, 4))
    (folder / "picks.mem").write_text("".join(lines))


def summary_lines(name, blocks, per_lag, restart_block, late_block, captures, copies):
    """Return a short account of one folder's run."""
    lines = [f"{name}: blocks {len(blocks)}, lags {len(per_lag)}, restart at block {restart_block}, "
             f"late restart before block {late_block}, {len(copies)} staged lags copied"]
    for completion, pick_block, t, windows, arrivals, found in captures:
        if any(value is None for window in windows for value in window):
            raise AssertionError(f"{name}: a capture holds a slot never written")
        lines.append(f"  capture after block {completion}, picked after block {pick_block}: t {t:#06x} "
                     f"arrivals {arrivals} found {found}")
    return lines


def write_cases(root, lanes=LANES):
    """Write the detector bench's folders: the chirp stream and the three stale-slot cases."""
    root = pathlib.Path(root)
    tmpl_i, tmpl_q = chirp_template()
    samples = bench_samples(tmpl_i)

    blocks = []
    for offset in range(0, SAMPLE_SPAN - upt_corr.TAPS - lanes + 1, lanes):
        for mic in range(MICS):
            sums = [upt_corr.correlate(samples[mic], tmpl_i, tmpl_q, offset + lane + upt_corr.FIRST_OFFSET)
                    for lane in range(lanes)]
            blocks.append((mic, (FIRST_LAG + offset) & LAG_MASK, sums))
    enables = [True] * len(blocks)

    # Directed magnitudes at the extremes of the 40-bit sums, before the stream
    extremes = [-(1 << 39), (1 << 39) - 1, 0, -1, -(3 << 37)]
    directed = []
    for shift, mic in ((0, 5), (21, 2), (38, 4), (40, 1)):
        sums = [(extremes[lane % len(extremes)], extremes[(lane + shift) % len(extremes)]) for lane in range(lanes)]
        directed.append((shift, mic, 0x0100 * (mic + 1) + shift, sums))

    per_lag = []
    for shift, mic, lag, sums in directed:
        probe = Detector(mag_shift=shift, enable=False)
        for lane, (yi, yq) in enumerate(sums):
            per_lag.append(probe.process(mic, lag + lane, yi, yq))

    restart_block = 6 * ((1180 + 110) // lanes) + 2
    fraction = 0x9A
    detector = Detector(prime=BENCH_PRIME)
    stream_lags, status, captures, copies, late_block = run_bench_case(detector, blocks, restart_block, 1,
                                                                       fraction, enables=enables)
    per_lag += stream_lags
    write_folder(root / "detect", detector, lanes, fraction, directed, per_lag, blocks, enables, restart_block,
                 late_block, status, captures, copies, picker_cases())
    summary = summary_lines("detect", blocks, per_lag, restart_block, late_block, captures, copies)

    for name, make in (("detect_stop", stop_case), ("detect_restart", restart_case), ("detect_soon", soon_case)):
        detector, blocks, enables, late_block = make(lanes)
        per_lag, status, captures, copies, _ = run_bench_case(detector, blocks, None, None, fraction,
                                                              late_block=late_block, enables=enables)
        write_folder(root / name, detector, lanes, fraction, [], per_lag, blocks, enables, None, late_block,
                     status, captures, copies, [])
        summary += summary_lines(name, blocks, per_lag, None, late_block, captures, copies)
    return summary


# ----------------------------------------------------------------------------
# Detection margin at the pen's highest rate
# ----------------------------------------------------------------------------

def floor_study(levels, interval=800, noise=30.0, seed=21, lanes=5):
    """Return, per burst, each microphone's peak magnitude over its threshold and whether a lag passed it.

    The bursts are copies of the chirp template's I part at the given levels,
    interval lags apart, at every microphone 9 lags after the one before, in
    Gaussian noise, with the detector at its reset settings.
    """
    tmpl_i, tmpl_q = chirp_template()
    first = 255 + 1024 + 400
    frames = first + interval * len(levels) + 2 * RING + 300
    generator = random.Random(seed)
    samples = []
    for mic in range(MICS):
        trace = [generator.gauss(0, noise) for _ in range(frames)]
        for number, level in enumerate(levels):
            start = first + interval * number + 9 * mic
            for k, tap in enumerate(tmpl_i):
                trace[start + k] += level * tap / 32767
        samples.append([max(-32768, min(32767, round(value))) for value in trace])

    detector = Detector()
    margins = [[0.0] * MICS for _ in levels]
    passed = [[False] * MICS for _ in levels]
    for mic, first_lag in upt_corr.block_order(frames, lanes, 0):
        detector.start_block(mic)
        for lane in range(lanes):
            lag = first_lag + lane
            yi, yq = upt_corr.correlate(samples[mic], tmpl_i, tmpl_q, lag)
            limit = threshold(detector.noise_floor[mic], detector.thresh)
            mag, _ = detector.process(mic, lag, yi, yq)
            number = (lag - first - RING) // interval
            if 0 <= number < len(levels) and abs(lag - first - RING - interval * number - 9 * mic) < 64:
                margins[number][mic] = max(margins[number][mic], mag / limit)
                passed[number][mic] |= mag > limit
        if detector.capture is not None:
            detector.pick_done()
    return margins, passed


def print_floor_study(seed=21):
    """Print the margins of equal bursts and the misses of bursts at levels drawn from 5,000 to 8,000 LSB."""
    margins, _ = floor_study([6500.0] * 8, seed=seed)
    print("bursts of 6,500 LSB, 800 lags apart, noise 30 LSB rms, reset detector settings")
    for number, row in enumerate(margins):
        print(f"  burst {number}: peak over threshold {min(row):.2f} to {max(row):.2f}")
    generator = random.Random(seed)
    levels = [generator.uniform(5000.0, 8000.0) for _ in range(32)]
    margins, passed = floor_study(levels, seed=seed)
    missed = [number for number, row in enumerate(passed) if not any(row)]
    print(f"32 bursts at levels drawn from 5,000 to 8,000 LSB: {len(missed)} passed the threshold nowhere "
          f"(bursts {missed})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the detector unit bench cases.")
    parser.add_argument("root", nargs="?", help="folder of the case folders, normally tests/cases")
    parser.add_argument("--lanes", type=int, default=LANES, help="lanes per block (4 or 5)")
    parser.add_argument("--floor-study", action="store_true",
                        help="print the detection margin of bursts 800 lags apart instead")
    arguments = parser.parse_args()
    if arguments.floor_study:
        print_floor_study()
    else:
        for line in write_cases(arguments.root, arguments.lanes):
            print(line)
