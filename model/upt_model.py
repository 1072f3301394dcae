# ============================================================================
# upt_model.py : pen scenes, TDM stimulus and the top-level reference chain
# ============================================================================

import argparse
import dataclasses
import math
import pathlib
import sys

import numpy as np

import upt_corr
import upt_detect
import upt_solve

# ----------------------------------------------------------------------------
# Physics and layout
# ----------------------------------------------------------------------------

SAMPLE_RATE = 192000.0
SOUND_SPEED = 343.0
MM_PER_SAMPLE = SOUND_SPEED * 1000.0 / SAMPLE_RATE
MIC_POSITIONS = ((0.0, 0.0), (160.0, 0.0), (320.0, 0.0),
                 (0.0, 200.0), (160.0, 200.0), (320.0, 200.0))
MICS = 6
LAG_MASK = 0xFFFF

# The block order depends on the bank's lane count, so every case must hold
# for both values that the specification allows.
LANES = (4, 5)

# ----------------------------------------------------------------------------
# Burst and template
# ----------------------------------------------------------------------------

BURST_LENGTH = 256
CHIRP_START_HZ = 25000.0
CHIRP_STOP_HZ = 55000.0
TEMPLATE_PEAK = 32767
PEN_GAIN = 2.0e6


def burst(time):
    """Return the analytic burst (in-phase, quadrature) at times in samples from its start."""
    time = np.asarray(time, dtype=float)
    inside = (time >= 0.0) & (time < BURST_LENGTH)
    # A Hann window keeps the partial overlaps far below the main lobe, so the
    # trigger falls within about 20 lags of the peak.
    window = (0.5 - 0.5 * np.cos(2.0 * math.pi * time / BURST_LENGTH)) * inside
    seconds = time / SAMPLE_RATE
    sweep = (CHIRP_STOP_HZ - CHIRP_START_HZ) / (BURST_LENGTH / SAMPLE_RATE)
    phase = 2.0 * math.pi * (CHIRP_START_HZ * seconds + 0.5 * sweep * seconds * seconds)
    return window * np.cos(phase), window * np.sin(phase)


def template():
    """Return the 16-bit template as integer arrays (TI, TQ)."""
    in_phase, quadrature = burst(np.arange(BURST_LENGTH))
    tmpl_i = np.round(TEMPLATE_PEAK * in_phase).astype(np.int64)
    tmpl_q = np.round(-TEMPLATE_PEAK * quadrature).astype(np.int64)
    return tmpl_i, tmpl_q


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Emission:
    """One burst sent by the pen at a frame time, with optional extra paths."""

    frame: float
    pen: tuple
    direct_gain: float = 1.0
    echoes: tuple = ()

    def distances(self):
        """Return the pen's distance in mm to each microphone."""
        x, y, z = self.pen
        return [math.sqrt((x - mx) ** 2 + (y - my) ** 2 + z * z) for mx, my in MIC_POSITIONS]


@dataclasses.dataclass
class Tone:
    """A steady tone at one microphone from frame 0, faded out over FADE frames up to frame end."""

    mic: int
    end: int
    amplitude: float
    frequency: float

    FADE = 16

    def samples(self, frames):
        """Return the tone over the given number of frames."""
        index = np.arange(frames, dtype=float)
        envelope = np.clip((self.end - index) / self.FADE, 0.0, 1.0)
        return self.amplitude * envelope * np.sin(2.0 * math.pi * self.frequency / SAMPLE_RATE * index)


@dataclasses.dataclass
class Scene:
    """A run of frames with the pen's emissions, background noise and its seed."""

    frames: int
    emissions: list
    noise_rms: float = 8.0
    seed: int = 1
    tones: tuple = ()

    def samples(self):
        """Return the 16-bit samples as an array of shape (frames, 6)."""
        generator = np.random.default_rng(self.seed)
        signal = np.zeros((self.frames, MICS))
        index = np.arange(self.frames, dtype=float)
        for emission in self.emissions:
            for mic, distance in enumerate(emission.distances()):
                paths = [(distance, emission.direct_gain)]
                paths += [(distance + extra, gain) for extra, gain in emission.echoes]
                for length, gain in paths:
                    arrival = emission.frame + length / MM_PER_SAMPLE
                    in_phase, _ = burst(index - arrival)
                    signal[:, mic] += gain * PEN_GAIN / length * in_phase
        signal += generator.normal(0.0, self.noise_rms, signal.shape)
        for tone in self.tones:
            signal[:, tone.mic] += tone.samples(self.frames)
        return np.clip(np.round(signal), -32768, 32767).astype(np.int64)

    def arrival_frames(self, emission):
        """Return the true arrival frame of the direct path at each microphone."""
        return [emission.frame + distance / MM_PER_SAMPLE for distance in emission.distances()]


# ----------------------------------------------------------------------------
# Stream events
# ----------------------------------------------------------------------------

# Event kinds as the bench numbers them
EVENT_CORE_RESET = 1
EVENT_TDM_RESET = 2
EVENT_EARLY_FSYNC = 3
EVENT_APB_RESET = 4
EVENT_ALL_RESETS = 5
EVENT_CLOCK_STOP = 6
EVENT_NOT_PRIMED = 7
EVENT_SEED_OFFSET = 0xFF

# Events that leave the sample stream running: no restart and no lost frame
STEADY_EVENTS = (EVENT_APB_RESET, EVENT_CLOCK_STOP, EVENT_NOT_PRIMED)

# Frame delays after an event's frame: (first frame written, first frame after
# the restart that starts the blocks). After a core reset the restart comes
# from BANK_EN, which the bench sets again once the core answers.
RESTART_DELAYS = {
    EVENT_CORE_RESET: ((1, 1), (1, 2), (2, 2), (2, 3), (1, 3)),
    EVENT_TDM_RESET: ((1, 1), (2, 2)),
    EVENT_EARLY_FSYNC: ((1, 1), (2, 2), (3, 3)),
    EVENT_ALL_RESETS: ((1, 1), (1, 2), (2, 2), (2, 3), (1, 3)),
}
CHOICES = max(len(delays) for delays in RESTART_DELAYS.values())


@dataclasses.dataclass
class Event:
    """A disturbance at a bclk offset and core-cycle phase of a frame; 0xFF and 3 let the seed choose."""

    kind: int
    frame: int
    offset: int = EVENT_SEED_OFFSET
    phase: int = 3
    register_set: int = 0

    def word(self):
        """Return the event as the bench reads it."""
        return (self.kind << 28 | self.register_set << 24 | (self.offset & 0xFF) << 16 |
                self.phase << 14 | self.frame)


@dataclasses.dataclass
class Segment:
    """Frames written without a break, from a restart at frame first up to frame last."""

    first: int
    last: int
    first_lag: int
    core_reset: bool
    register_set: int


def segments(frames, events, choice, start_choice=0):
    """Cut the stream into segments; choice picks each restart's delays from RESTART_DELAYS."""
    result = []
    first = start_choice
    lag = 0
    core_reset = True
    register_set = 0
    for event in sorted(events, key=lambda item: item.frame):
        if event.kind in STEADY_EVENTS:
            continue
        result.append(Segment(first, event.frame, lag, core_reset, register_set))
        lag = (lag + event.frame - first) & LAG_MASK
        delays = RESTART_DELAYS[event.kind]
        written, restart = delays[choice % len(delays)]
        first = event.frame + restart
        core_reset = event.kind in (EVENT_CORE_RESET, EVENT_ALL_RESETS)
        if core_reset:
            lag = 0
            register_set = event.register_set
        lag = (lag + restart - written) & LAG_MASK
    result.append(Segment(first, frames, lag, core_reset, register_set))
    return result


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ADDRESS = {
    "CTRL": 0x008, "IRQ_ENABLE": 0x014, "DET_SCALE": 0x040, "DET_PRIME": 0x044,
    "DET_STOP": 0x048, "PICK_FRAC": 0x04C, "SOUND": 0x098, "START_XY": 0x09C,
    "START_Z": 0x0A0, "SOLVE_CFG": 0x0A4, "DET_FLOOR": 0x0A8, "TRACK_CFG": 0x0AC,
}

CTRL_BANK_EN = 1 << 0
CTRL_DET_EN = 1 << 1
CTRL_TRACK_EN = 1 << 2
IRQ_REPORT = 1 << 0


@dataclasses.dataclass
class Settings:
    """The configuration that a case programs, field by field (positions in 1/16 mm)."""

    mag_shift: int = 21
    nf_shift: int = 4
    thresh: int = 0x0300
    prime: int = 32
    stop: int = 128
    holdoff: int = 700
    fraction: int = 0x9A
    sound: int = 0x1C95
    start: tuple = (2560, 1600, 320)
    zmin: int = 16
    max_iter: int = 8
    det_floor: int = 0x8000
    alpha: int = 0x80
    beta: int = 0x60
    lost: int = 0x0C80
    det_enable: bool = True
    track_enable: bool = True

    def writes(self):
        """Return the (address, data) writes, with CTRL last so that BANK_EN rises after the rest."""
        ctrl = CTRL_BANK_EN
        ctrl |= CTRL_DET_EN if self.det_enable else 0
        ctrl |= CTRL_TRACK_EN if self.track_enable else 0
        x0, y0, z0 = (value & 0xFFFF for value in self.start)
        return [
            (ADDRESS["DET_SCALE"], self.thresh << 16 | self.nf_shift << 8 | self.mag_shift),
            (ADDRESS["DET_PRIME"], self.prime),
            (ADDRESS["DET_STOP"], self.holdoff << 16 | self.stop),
            (ADDRESS["PICK_FRAC"], self.fraction),
            (ADDRESS["SOUND"], self.sound),
            (ADDRESS["START_XY"], y0 << 16 | x0),
            (ADDRESS["START_Z"], self.zmin << 16 | z0),
            (ADDRESS["SOLVE_CFG"], self.max_iter),
            (ADDRESS["DET_FLOOR"], self.det_floor),
            (ADDRESS["TRACK_CFG"], self.lost << 16 | self.beta << 8 | self.alpha),
            (ADDRESS["IRQ_ENABLE"], IRQ_REPORT),
            (ADDRESS["CTRL"], ctrl),
        ]

    def detector(self):
        """Return a detector model with these fields."""
        return upt_detect.Detector(mag_shift=self.mag_shift, nf_shift=self.nf_shift,
                                   thresh=self.thresh, prime=self.prime, stop=self.stop,
                                   holdoff=self.holdoff, enable=self.det_enable)

    def solver(self):
        """Return a solver and tracker model with these fields and the reset microphone layout."""
        mic_pos = [(round(16 * x), round(16 * y)) for x, y in MIC_POSITIONS]
        return upt_solve.Solver({
            "mic_pos": mic_pos, "sound": self.sound, "start": tuple(self.start), "zmin": self.zmin,
            "max_iter": self.max_iter, "det_floor": self.det_floor, "alpha": self.alpha,
            "beta": self.beta, "lost": self.lost, "track_enable": int(self.track_enable),
        })


# ----------------------------------------------------------------------------
# Reference chain
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Report:
    """One report as it leaves the report FIFO, with the pick that led to it."""

    x: int
    y: int
    z: int
    quality: int
    status: int
    lag: int
    trigger_frame: int
    arrivals: tuple
    found: tuple

    def key(self):
        """Return the fields that every restart choice must agree on; the trigger lag may move by a block."""
        differences = tuple(arrival - self.arrivals[0] for arrival in self.arrivals)
        return (self.x, self.y, self.z, self.quality, self.status, differences, self.found)


def correlations(samples):
    """Return yI and yQ of every microphone at every frame index (0 where not defined)."""
    tmpl_i, tmpl_q = template()
    frames = samples.shape[0]
    y_i = np.zeros((frames, MICS), dtype=np.int64)
    y_q = np.zeros((frames, MICS), dtype=np.int64)
    offset = upt_corr.FIRST_OFFSET
    for mic in range(MICS):
        trace = samples[:, mic]
        # Sums of 256 products of 16-bit numbers stay within 39 bits, so no 40-bit wrap occurs.
        y_i[offset:, mic] = np.correlate(trace, tmpl_i, mode="valid")
        y_q[offset:, mic] = np.correlate(trace, tmpl_q, mode="valid")
    return y_i, y_q


def check_correlations(samples, y_i, y_q, points=12, seed=3):
    """Compare some lags against the correlation unit model."""
    tmpl_i, tmpl_q = template()
    generator = np.random.default_rng(seed)
    for frame in generator.integers(upt_corr.FIRST_OFFSET, samples.shape[0], points):
        for mic in range(MICS):
            expected = upt_corr.correlate(samples[:, mic].tolist(), tmpl_i.tolist(), tmpl_q.tolist(), int(frame))
            if expected != (int(y_i[frame, mic]), int(y_q[frame, mic])):
                raise AssertionError(f"correlation differs at mic {mic} frame {frame}")


def run_chain(samples, y_i, y_q, settings, stream, lanes):
    """Run the stream's segments through the detector, picker and solver; return the reports and the final track."""
    reports = []
    solver = None
    for segment in stream:
        config = settings[segment.register_set]
        if segment.core_reset or solver is None:
            solver = config.solver()
        detector = config.detector()
        written = segment.last - segment.first
        for mic, first_lag in upt_corr.block_order(written, lanes, 0):
            detector.start_block(mic)
            for lane in range(lanes):
                frame = segment.first + first_lag + lane
                lag = (segment.first_lag + first_lag + lane) & LAG_MASK
                detector.process(mic, lag, int(y_i[frame, mic]), int(y_q[frame, mic]))
            if detector.capture is None:
                continue
            trigger_lag, windows = detector.capture
            arrivals, found = upt_detect.pick(windows, trigger_lag, config.stop, config.fraction)
            detector.pick_done()
            trigger_frame = segment.first + ((trigger_lag - segment.first_lag) & LAG_MASK)
            x, y, z, quality, status, _ = solver.solve(arrivals, found, trigger_lag)
            reports.append(Report(x, y, z, quality, status, trigger_lag, trigger_frame,
                                  tuple(arrivals), tuple(found)))
    return reports, solver.tracking


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Case:
    """A scene, its stream events and the register sets that the bench programs."""

    name: str
    scene: Scene
    events: list = dataclasses.field(default_factory=list)
    settings: list = dataclasses.field(default_factory=lambda: [Settings()])


def expected_reports(case):
    """Return the samples, reports, lag ranges and final track, after checking every restart choice agrees."""
    samples = case.scene.samples()
    y_i, y_q = correlations(samples)
    check_correlations(samples, y_i, y_q)
    runs = []
    for lanes in LANES:
        for start_choice in (0, 1):
            for choice in range(CHOICES):
                stream = segments(case.scene.frames, case.events, choice, start_choice)
                runs.append(run_chain(samples, y_i, y_q, case.settings, stream, lanes))
    tracking = runs[0][1]
    if any(run[1] != tracking for run in runs):
        raise AssertionError(f"case {case.name}: the final track depends on the restart frame")
    runs = [run[0] for run in runs]
    reference = runs[0]
    for other in runs[1:]:
        if [report.key() for report in other] != [report.key() for report in reference]:
            raise AssertionError(f"case {case.name}: reports depend on the restart frame")
    lag_ranges = []
    for number in range(len(reference)):
        frames = [run[number].trigger_frame for run in runs]
        lag_ranges.append(lag_range(case.events, min(frames), max(frames)))
    return samples, reference, lag_ranges, tracking


def lag_range(events, first_trigger, last_trigger):
    """Return the lowest trigger lag and its spread over every combination of restart delays.

    The lag counts the frames written since the last core reset, so it takes
    the earliest and latest written frame after that reset and the frames
    lost at each later stream restart, each event at its own extreme. A frame
    whose six samples were complete before the event is still written, so a
    stream restart may lose one frame fewer than its delay.
    """
    base = 0
    written = (0, 1)
    lost_low = 0
    lost_high = 0
    for event in sorted(events, key=lambda item: item.frame):
        if event.frame >= first_trigger or event.kind in STEADY_EVENTS:
            continue
        delays = RESTART_DELAYS[event.kind]
        if event.kind in (EVENT_CORE_RESET, EVENT_ALL_RESETS):
            base = event.frame
            written = tuple(first for first, _ in delays)
            lost_low = 0
            lost_high = 0
        else:
            lost_low += min(restart for _, restart in delays) - 1
            lost_high += max(restart for _, restart in delays)
    low = first_trigger - base - max(written) - lost_high
    high = last_trigger - base - min(written) - lost_low
    return low & LAG_MASK, high - low


HEADER = "// Generated by model/upt_model.py (case {name}); do not edit.\n"


# Bounds on the report error against the true pen position (mm). A first fix
# after a reset or a lost track (status bit 6) is held tighter in x and y.
ERROR_BOUND = 5.0
FIRST_FIX_BOUND = 1.0
STATUS_LOADED = 1 << 6


def check_errors(case, reports):
    """Refuse a case whose model reports stray from the pen by more than the bounds."""
    for report in reports:
        position = [upt_solve.to_signed16(value) / 16.0 for value in (report.x, report.y, report.z)]
        error = [abs(got - true) for got, true in zip(position, pen_for(case.scene, report))]
        planar = FIRST_FIX_BOUND if report.status & STATUS_LOADED else ERROR_BOUND
        if max(error[:2]) > planar or error[2] > ERROR_BOUND:
            raise AssertionError(f"case {case.name}: report at frame {report.trigger_frame} is off by {error} mm")


def pen_for(scene, report):
    """Return the true pen position of the burst that a report's trigger belongs to."""
    def distance_to_peak(emission):
        peak = emission.frame + min(emission.distances()) / MM_PER_SAMPLE + BURST_LENGTH - 1
        return abs(report.trigger_frame - peak)
    return min(scene.emissions, key=distance_to_peak).pen


def write_case(case, root):
    """Write one case folder for the top-level bench and return its reports."""
    samples, reports, lag_ranges, tracking = expected_reports(case)
    check_errors(case, reports)
    folder = pathlib.Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    header = HEADER.format(name=case.name)

    writes = []
    for number, settings in enumerate(case.settings):
        writes += [(number, address, data) for address, data in settings.writes()]
    events = sorted(case.events, key=lambda item: item.frame)
    lines = [header, f"{case.scene.frames:08x}\n", f"{len(writes):08x}\n", f"{len(reports):08x}\n",
             f"{len(events):08x}\n", f"{int(tracking):08x}\n"]
    lines += [f"{event.word():08x}\n" for event in events]
    (folder / "case.hex").write_text("".join(lines))

    tmpl_i, tmpl_q = template()
    lines = [header] + [f"{(i & 0xFFFF) << 16 | (q & 0xFFFF):08x}\n" for i, q in zip(tmpl_i, tmpl_q)]
    (folder / "template.hex").write_text("".join(lines))

    lines = [header] + [f"{number:02x}00{address:04x}{data:08x}\n" for number, address, data in writes]
    (folder / "writes.hex").write_text("".join(lines))

    lines = [header]
    for row in samples:
        word = 0
        for mic in range(MICS):
            word |= (int(row[mic]) & 0xFFFF) << (16 * mic)
        lines.append(f"{word:024x}\n")
    (folder / "frames.hex").write_text("".join(lines))

    lines = [header]
    for report, (lag_low, spread) in zip(reports, lag_ranges):
        pen = ", ".join(f"{value:g}" for value in pen_for(case.scene, report))
        lines.append(f"// trigger frame {report.trigger_frame}, pen ({pen}) mm, arrivals {list(report.arrivals)}\n")
        word = spread
        for field in (lag_low, report.status, report.quality, report.z, report.y, report.x):
            word = word << 16 | (field & 0xFFFF)
        lines.append(f"{word:028x}\n")
    (folder / "expect.hex").write_text("".join(lines))
    return reports


# ----------------------------------------------------------------------------
# Top-level bench cases
# ----------------------------------------------------------------------------

# The first burst of a stream is sent 215 frames after its restart. With the
# pen at least 89 mm from every microphone it arrives at lag r + 265 or later,
# and its partial overlaps stay far below the noise floor until priming is
# over. Its trigger then comes after lag r + 450.
FIRST_BURST = 215
QUICK = Settings(holdoff=200)


def frames_after(emissions, settings, margin=24):
    """Return a frame count that lets the last burst's capture complete, with a margin.

    The trigger comes no later than the correlation peak at the nearest
    microphone, and the capture completes STOP lags after it.
    """
    last = max(emissions, key=lambda emission: emission.frame)
    nearest = last.frame + min(last.distances()) / MM_PER_SAMPLE
    return int(nearest) + BURST_LENGTH + settings.stop + margin


def workload_case():
    """Sustained traffic with one burst and its echo over a path 0.7 m longer, 392 lags after the trigger."""
    emissions = [Emission(FIRST_BURST, (120.0, 80.0, 1.0), echoes=((700.0, 0.6),))]
    echo_peak = FIRST_BURST + (min(emissions[0].distances()) + 700.0) / MM_PER_SAMPLE + BURST_LENGTH
    scene = Scene(int(echo_peak) + Settings().stop + 24, emissions, seed=11)
    return Case("workload", scene)


def first_fix_case():
    """A first fix at z = 0, then the pen touching the tablet at z = 1 mm, solved in x and y alone."""
    emissions = [
        Emission(FIRST_BURST, (200.0, 120.0, 0.0)),
        Emission(FIRST_BURST + 260, (197.5, 118.5, 1.0)),
    ]
    scene = Scene(frames_after(emissions, QUICK), emissions, seed=12)
    return Case("first_fix", scene, settings=[QUICK])


def resets_case():
    """Stale history, resets over a frame transfer, a TDM reset inside a burst, then a first fix at z = 5 mm."""
    emissions = [
        Emission(0, (140.0, 110.0, 8.0)),
        Emission(700, (160.0, 100.0, 10.0)),
        Emission(832 + FIRST_BURST, (170.0, 110.0, 5.0), direct_gain=0.8, echoes=((30.0, 1.0),)),
    ]
    scene = Scene(frames_after(emissions, QUICK), emissions, seed=13)
    quiet = dataclasses.replace(QUICK, det_enable=False)
    eager = dataclasses.replace(QUICK, prime=1)
    untracked = dataclasses.replace(QUICK, track_enable=False)

    # The first burst passes with detection off and stays in the history
    # across the core reset 1 ms after the pen has sent it. Priming over a
    # single lag then arms detection at the first block, so any stale word
    # that it read would show as a report.
    events = [Event(EVENT_CORE_RESET, 448, register_set=2)]
    kinds = (EVENT_CORE_RESET, EVENT_TDM_RESET, EVENT_ALL_RESETS)
    for number in range(24):
        events.append(Event(kinds[number % 3], 620 + 3 * number, offset=78 + number // 3, phase=number % 3,
                            register_set=1))
    events.append(Event(EVENT_CORE_RESET, 700, register_set=1))
    events.append(Event(EVENT_EARLY_FSYNC, 706))

    # The TDM reset cuts the second burst at every microphone. Without a new
    # restart the detector would be armed by the burst's correlation peak.
    events.append(Event(EVENT_TDM_RESET, 830))
    return Case("resets", scene, events, settings=[quiet, untracked, eager])


def track_case():
    """Seventeen bursts 260 frames apart, the pen tracked along the tablet, to fill the report FIFO."""
    emissions = [Emission(FIRST_BURST, (200.0, 120.0, 0.0))]
    for number in range(1, 17):
        emissions.append(Emission(FIRST_BURST + 260 * number, (200.0 - 2.5 * number, 120.0 - 1.5 * number, 1.0)))
    scene = Scene(frames=frames_after(emissions, QUICK), emissions=emissions, seed=15)
    return Case("track", scene, settings=[QUICK])


# A 40 kHz tone at microphone 2, inside the template's band, holds every lag
# of that microphone above threshold through the others' priming. Its first
# noise-floor update comes at frame 330 and its last priming update at frame
# 361, against frame 287 for the others. STATUS must show primed at 0 midway.
LOUD_MIC = 2
LOUD_TONE = Tone(LOUD_MIC, end=150, amplitude=3000.0, frequency=40000.0)
NOT_PRIMED_FRAME = 346

# Each core clock stop lasts three frames, so that three frames wait in the
# four-frame sample FIFO. Four stops nine frames apart start at four
# successive read pointer values, before the first block needs the history.
CLOCK_STOP_FRAMES = 3
CLOCK_STOP_FIRST = 200
CLOCK_STOP_OFFSET = 100


def priming_frames(case, lanes, start_choice):
    """Return, per microphone, the frames of its first and of its last priming update (restart at case start)."""
    samples = case.scene.samples()
    y_i, y_q = correlations(samples)
    detector = case.settings[0].detector()
    first = [None] * MICS
    last = [None] * MICS
    for mic, first_lag in upt_corr.block_order(case.scene.frames - start_choice, lanes, 0):
        detector.start_block(mic)
        for lane in range(lanes):
            frame = start_choice + first_lag + lane
            count = detector.prime_count[mic]
            detector.process(mic, first_lag + lane, int(y_i[frame, mic]), int(y_q[frame, mic]))
            if detector.prime_count[mic] > count:
                first[mic] = frame if first[mic] is None else first[mic]
                last[mic] = frame
        if detector.capture is not None:
            detector.pick_done()
    return first, last


def check_priming(case, margin=8):
    """Refuse the case unless only the loud microphone is unprimed at NOT_PRIMED_FRAME and halfway through."""
    for lanes in LANES:
        for start_choice in (0, 1):
            first, last = priming_frames(case, lanes, start_choice)
            quiet = [last[mic] for mic in range(MICS) if mic != LOUD_MIC]
            if (max(quiet) > NOT_PRIMED_FRAME - margin or first[LOUD_MIC] > NOT_PRIMED_FRAME - margin or
                    last[LOUD_MIC] < NOT_PRIMED_FRAME + margin):
                raise AssertionError(f"case {case.name}: priming frames {first} to {last} do not suit the check")


def stall_case():
    """Three-frame core clock stops, then microphone 2 held above threshold through priming, then a first fix."""
    # With the pen near the centre the arrivals spread over 50 lags, so STOP
    # 80 suffices and the run stays short.
    settings = dataclasses.replace(QUICK, stop=80)
    emissions = [Emission(150, (160.0, 100.0, 0.0))]
    scene = Scene(frames_after(emissions, settings), emissions, seed=16, tones=(LOUD_TONE,))
    events = [Event(EVENT_CLOCK_STOP, CLOCK_STOP_FIRST + 9 * number, offset=CLOCK_STOP_OFFSET, phase=0,
                    register_set=CLOCK_STOP_FRAMES) for number in range(4)]
    events.append(Event(EVENT_NOT_PRIMED, NOT_PRIMED_FRAME, offset=0, phase=0))
    case = Case("stall", scene, events, settings=[settings])
    check_priming(case)
    return case


CASES = (workload_case, first_fix_case, resets_case, track_case, stall_case)


def main():
    parser = argparse.ArgumentParser(description="Write the top-level bench cases.")
    parser.add_argument("--out", default="tests/cases/top", help="folder of the case folders")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    for make in CASES:
        case = make()
        if arguments.names and case.name not in arguments.names:
            continue
        reports = write_case(case, arguments.out)
        print(f"{case.name}: {case.scene.frames} frames, {len(case.events)} events, {len(reports)} reports")
        for report in reports:
            position = [upt_solve.to_signed16(value) / 16.0 for value in (report.x, report.y, report.z)]
            error = [got - true for got, true in zip(position, pen_for(case.scene, report))]
            print(f"  trigger frame {report.trigger_frame}: x {position[0]:.2f} y {position[1]:.2f} "
                  f"z {position[2]:.2f} mm (error {error[0]:+.2f} {error[1]:+.2f} {error[2]:+.2f}), "
                  f"quality {report.quality}, status 0x{report.status:04x}")


if __name__ == "__main__":
    sys.exit(main())
