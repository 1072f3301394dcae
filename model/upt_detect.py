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
        self.complete = False
        self.trigger_lag = 0
        self.stop_lag = 0
        self.restart()

    def restart(self):
        """Abandon a capture that is not complete, clear the noise floors and start priming again."""
        self.noise_floor = [0] * MICS
        self.prime_count = [0] * MICS
        self.primed_mics = 0
        self.holdoff_pending = False
        self.done_mics = 0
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
        return self.primed and self.enable and not self.capturing and not self.holdoff_pending

    def process(self, mic, lag, yi, yq):
        """Process one lag and return (magnitude, written); a completed capture sets self.capture."""
        lag &= LAG_MASK
        mag = magnitude(yi, yq, self.mag_shift)
        above = mag > threshold(self.noise_floor[mic], self.thresh)

        if self.holdoff_pending and signed_lag(lag - self.trigger_lag) >= self.holdoff:
            self.holdoff_pending = False
        if self.armed and above:
            self.capturing = True
            self.complete = False
            self.done_mics = 0
            self.trigger_lag = lag
            self.stop_lag = (lag + self.stop) & LAG_MASK
            self.holdoff_pending = True

        past_stop = signed_lag(lag - self.stop_lag)
        written = not self.capturing or past_stop <= 0
        if written:
            self.rings[mic][lag % RING] = mag

        if self.capturing and not self.complete and past_stop >= 0:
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
        return mag, written

    def windows(self):
        """Return each ring's lags s-255 to s, oldest first."""
        first = self.stop_lag - (RING - 1)
        return [[self.rings[mic][(first + k) % RING] for k in range(RING)] for mic in range(MICS)]

    def pick_done(self):
        """Release the rings after the picker has read them."""
        if self.complete:
            self.capturing = False
            self.complete = False
            self.capture = None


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


def run_bench_case(detector, blocks, restart_block, late_capture, fraction):
    """Run the blocks through a detector; return per-lag results, per-block status, captures and the late block.

    The picker of capture number late_capture is still reading when a restart
    comes just before a later block of microphone 5. That block, a result
    whose taps were read before the restart, is given full-scale sums here,
    so a ring written under the picker changes its pick.
    """
    per_lag = []
    status = []
    captures = []
    waiting = None
    late_block = None
    for number, (mic, lag, sums) in enumerate(blocks):
        # The restart comes just after this block is presented, so the whole block is abandoned
        if number == restart_block:
            detector.restart()
        else:
            if number == late_block:
                detector.restart()
            for lane, (yi, yq) in enumerate(sums):
                per_lag.append(detector.process(mic, lag + lane, yi, yq))

        # Completion
        if waiting is None and detector.capture is not None:
            t, windows = detector.capture
            pick_block = number
            if len(captures) == late_capture:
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
    return per_lag, status, captures, late_block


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


def write_cases(folder, lanes=LANES):
    """Write the detector bench's configuration, blocks and expected results."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = ["// Generated by model/upt_detect.py; do not edit.\n"]
    tmpl_i, tmpl_q = chirp_template()
    samples = bench_samples(tmpl_i)

    blocks = []
    for offset in range(0, SAMPLE_SPAN - upt_corr.TAPS - lanes + 1, lanes):
        for mic in range(MICS):
            sums = [upt_corr.correlate(samples[mic], tmpl_i, tmpl_q, offset + lane + upt_corr.FIRST_OFFSET)
                    for lane in range(lanes)]
            blocks.append((mic, (FIRST_LAG + offset) & LAG_MASK, sums))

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
    late_capture = 1
    fraction = 0x9A
    detector = Detector(prime=BENCH_PRIME)
    stream_lags, status, captures, late_block = run_bench_case(detector, blocks, restart_block, late_capture,
                                                               fraction)
    per_lag += stream_lags

    config = [detector.mag_shift, detector.nf_shift, detector.thresh, detector.prime, detector.stop,
              detector.holdoff, fraction, lanes, len(directed), len(blocks), restart_block,
              len(captures), len(per_lag), len(picker_cases()), late_block]
    (folder / "config.mem").write_text("".join(header + hex_lines(config, 8)))

    lines = list(header)
    for shift, mic, lag, sums in directed:
        lines.append(f"{shift:02x}{mic:x}{lag:04x}\n")
        lines.extend(f"{yi & (1 << 40) - 1:010x}{yq & (1 << 40) - 1:010x}\n" for yi, yq in sums)
    (folder / "directed.mem").write_text("".join(lines))

    lines = list(header)
    for mic, lag, sums in blocks:
        lines.append(f"{mic:x}{lag:04x}\n")
        lines.extend(f"{yi & (1 << 40) - 1:010x}{yq & (1 << 40) - 1:010x}\n" for yi, yq in sums)
    (folder / "blocks.mem").write_text("".join(lines))

    lines = header + [f"{int(written):x}{mag:04x}\n" for mag, written in per_lag]
    (folder / "magnitudes.mem").write_text("".join(lines))

    (folder / "status.mem").write_text("".join(header + hex_lines(status, 1)))

    lines = list(header)
    for completion, pick_block, t, windows, arrivals, found in captures:
        found_bits = sum(int(flag) << mic for mic, flag in enumerate(found))
        lines.extend(hex_lines([completion, pick_block, t, found_bits] + arrivals, 8))
        for window in windows:
            lines.extend(hex_lines(window, 4))
    (folder / "captures.mem").write_text("".join(lines))

    lines = list(header)
    for t, stop, fraction, windows in picker_cases():
        arrivals, found = pick(windows, t, stop, fraction)
        found_bits = sum(int(flag) << mic for mic, flag in enumerate(found))
        lines.extend(hex_lines([t, stop, fraction, found_bits] + arrivals, 8))
        for window in windows:
            lines.extend(hex_lines(window, 4))
    (folder / "picks.mem").write_text("".join(lines))

    summary = [f"blocks {len(blocks)}, lags {len(per_lag)}, restart at block {restart_block}, "
               f"late restart before block {late_block}"]
    for completion, pick_block, t, _, arrivals, found in captures:
        summary.append(f"capture after block {completion}, picked after block {pick_block}: t {t:#06x} "
                       f"arrivals {arrivals} found {found}")
    return summary


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the detector unit bench cases.")
    parser.add_argument("folder", help="output folder, normally tests/cases/detect")
    parser.add_argument("--lanes", type=int, default=LANES, help="lanes per block (4 or 5)")
    arguments = parser.parse_args()
    for line in write_cases(arguments.folder, arguments.lanes):
        print(line)
