# ============================================================================
# upt_solve.py : bit-accurate model of the solver and tracker
# ============================================================================

import argparse
import math
import pathlib
import random

MICS = 6
AXES = 3
MAX_ITER = 8

# Product shifts
SHIFT_D = 10
SHIFT_E = 8
SHIFT_A = 24
SHIFT_B = 14
SHIFT_C = 27
SHIFT_DET = 19
SHIFT_N = 20
SHIFT_T = 8

# Division scaling
RECIP_NUM = 1 << 34
RECIP_BITS = 27
STEP_BITS = 11
SCALE_N3 = 14
SCALE_N2 = 6
D_MIN = 256

# Status bits
ST_FALLBACK = 1 << 4
ST_ZCLAMP = 1 << 5
ST_LOADED = 1 << 6
ST_LOST = 1 << 7
ST_BYPASS = 1 << 8
ST_FAILED = 1 << 9
ST_MISSING = 10

DEFAULT_CONFIG = {
    "mic_pos": [(0, 0), (2560, 0), (5120, 0), (0, 3200), (2560, 3200), (5120, 3200)],
    "sound": 0x1C95,
    "start": (2560, 1600, 320),
    "zmin": 16,
    "max_iter": 8,
    "det_floor": 0x8000,
    "alpha": 0x80,
    "beta": 0x60,
    "lost": 0xC80,
    "track_enable": 1,
}


def wrap(value, bits):
    """Return value reduced to a two's complement number of the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    """Return value saturated to a signed number of the given width."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def mac(base, a, b, shift, negate=False):
    """Return sat40(base +/- round(a * b / 2**shift)), as the accumulate stage forms it."""
    product = a * b
    term = sat(product >> shift, 40)
    if shift:
        term += (product >> (shift - 1)) & 1
    return sat(base - term if negate else base + term, 40)


def divide(numerator, divisor, bits):
    """Return floor(numerator / divisor) saturated to an unsigned number of the given width."""
    return min(numerator // divisor, (1 << bits) - 1)


def step(numerator, divisor, shift):
    """Return (step, small): the step -numerator/divisor in 1/16 mm rounded half away from zero, and whether it is below one LSB."""
    quotient = divide(abs(numerator) << shift, divisor, STEP_BITS)
    magnitude = (quotient + 1) >> 1
    return (-magnitude if numerator >= 0 else magnitude), quotient < 2


class Solver:
    """Bit-accurate solver and alpha-beta tracker; state is kept across bursts."""

    def __init__(self, config=None):
        """Take a config dict (keys as DEFAULT_CONFIG; missing keys take its values)."""
        self.config = dict(DEFAULT_CONFIG)
        if config:
            self.config.update(config)
        self.tracking = False
        self.track_pos = [0, 0, 0]
        self.track_vel = [0, 0, 0]

    def track_reset(self):
        """Drop the track, as a TRACK_RESET pulse does."""
        self.tracking = False

    def _start_point(self):
        """Return the solver's first position, before the z limit."""
        if self.tracking:
            return [sat(mac(mac(0, self.track_pos[k], 1, 0), self.track_vel[k], 1, 0), 16) for k in range(AXES)]
        return list(self.config["start"])

    def _normal_equations(self, position, diffs, found):
        """Return (A, b, largest residual) of one iteration at position."""
        cfg = self.config
        a_matrix = [[0] * AXES for _ in range(AXES)]
        b_vector = [0] * AXES
        e0 = [0] * AXES
        d0 = 0
        largest = 0
        for mic in range(MICS):
            if not found[mic]:
                continue
            qx, qy = cfg["mic_pos"][mic]
            u = [position[0] - qx, position[1] - qy, position[2]]
            total = 0
            for k in range(AXES):
                total = mac(total, u[k], u[k], 0)
            distance = math.isqrt(total << 4)
            recip = divide(RECIP_NUM, max(distance, D_MIN), RECIP_BITS)
            e = [mac(0, u[k], recip, SHIFT_E) for k in range(AXES)]
            if mic == 0:
                e0 = [sat(v, 32) for v in e]
                d0 = sat(mac(0, distance, 1, 0), 32)
                continue
            g = [sat(mac(e[k], e0[k], 1, 0, True), 32) for k in range(AXES)]
            r = mac(0, distance, 1, 0)
            r = mac(r, d0, 1, 0, True)
            r = sat(mac(r, diffs[mic], cfg["sound"], SHIFT_D, True), 32)
            largest = max(largest, abs(r))
            for i in range(AXES):
                for j in range(i, AXES):
                    a_matrix[i][j] = sat(mac(a_matrix[i][j], g[i], g[j], SHIFT_A), 32)
                b_vector[i] = sat(mac(b_vector[i], g[i], r, SHIFT_B), 32)
        for i in range(AXES):
            for j in range(i):
                a_matrix[i][j] = a_matrix[j][i]
        return a_matrix, b_vector, largest

    @staticmethod
    def _cofactor(a, b, c, d):
        """Return sat32(a*b - c*d) at the cofactor scale."""
        return sat(mac(mac(0, a, b, SHIFT_C), c, d, SHIFT_C, True), 32)

    def _iterate(self, position, diffs, found, status):
        """Run one Gauss-Newton iteration; return (new position, status, converged, failed, residual)."""
        cfg = self.config
        a, b, largest = self._normal_equations(position, diffs, found)
        c_xx = self._cofactor(a[1][1], a[2][2], a[1][2], a[1][2])
        c_xy = self._cofactor(a[0][2], a[1][2], a[0][1], a[2][2])
        c_xz = self._cofactor(a[0][1], a[1][2], a[0][2], a[1][1])
        c_yy = self._cofactor(a[0][0], a[2][2], a[0][2], a[0][2])
        c_yz = self._cofactor(a[0][1], a[0][2], a[0][0], a[1][2])
        c_zz = self._cofactor(a[0][0], a[1][1], a[0][1], a[0][1])
        det = mac(mac(mac(0, a[0][0], c_xx, SHIFT_DET), a[0][1], c_xy, SHIFT_DET), a[0][2], c_xz, SHIFT_DET)
        x, y, z = position
        zmin = cfg["zmin"]
        full = det > cfg["det_floor"]
        if full:
            n_z = mac(mac(mac(0, c_xz, b[0], SHIFT_N), c_yz, b[1], SHIFT_N), c_zz, b[2], SHIFT_N)
            dz, small_z = step(n_z, det, SCALE_N3)
            if z <= zmin and z + dz < zmin:
                full = False
        if full:
            n_x = mac(mac(mac(0, c_xx, b[0], SHIFT_N), c_xy, b[1], SHIFT_N), c_xz, b[2], SHIFT_N)
            dx, small_x = step(n_x, det, SCALE_N3)
            n_y = mac(mac(mac(0, c_xy, b[0], SHIFT_N), c_yy, b[1], SHIFT_N), c_yz, b[2], SHIFT_N)
            dy, small_y = step(n_y, det, SCALE_N3)
        else:
            status |= ST_FALLBACK
            if c_zz <= cfg["det_floor"]:
                return position, status, False, True, largest
            n_x = mac(mac(0, a[1][1], b[0], SHIFT_N), a[0][1], b[1], SHIFT_N, True)
            dx, small_x = step(n_x, c_zz, SCALE_N2)
            n_y = mac(mac(0, a[0][0], b[1], SHIFT_N), a[0][1], b[0], SHIFT_N, True)
            dy, small_y = step(n_y, c_zz, SCALE_N2)
            dz = 0
            small_z = True
        new_z = z + dz
        if new_z < zmin:
            new_z = zmin
            status |= ST_ZCLAMP
        converged = small_x and small_y and small_z
        return [sat(x + dx, 16), sat(y + dy, 16), sat(new_z, 16)], status, converged, False, largest

    def _track(self, fix, status):
        """Pass a fix through the tracker; return (reported position, status)."""
        cfg = self.config
        if not cfg["track_enable"]:
            self.tracking = False
            return fix, status | ST_BYPASS
        if self.tracking:
            pred = [sat(mac(mac(0, self.track_pos[k], 1, 0), self.track_vel[k], 1, 0), 32) for k in range(AXES)]
            res = [sat(mac(mac(0, fix[k], 1, 0), pred[k], 1, 0, True), 32) for k in range(AXES)]
            if all(-cfg["lost"] <= r <= cfg["lost"] for r in res):
                for k in range(AXES):
                    self.track_pos[k] = sat(mac(mac(0, pred[k], 1, 0), res[k], cfg["alpha"], SHIFT_T), 16)
                    self.track_vel[k] = sat(mac(mac(0, self.track_vel[k], 1, 0), res[k], cfg["beta"], SHIFT_T), 16)
                return list(self.track_pos), status
            status |= ST_LOST
        self.tracking = True
        self.track_pos = list(fix)
        self.track_vel = [0, 0, 0]
        return list(fix), status | ST_LOADED

    def solve(self, arrivals, found, lag):
        """Solve one burst (six signed arrivals, six found flags); return (x, y, z, quality, status, lag)."""
        cfg = self.config
        found = [bool(f) for f in found]
        status = 0
        for mic in range(MICS):
            if not found[mic]:
                status |= 1 << (ST_MISSING + mic)
        if not cfg["track_enable"]:
            self.tracking = False
        position = self._start_point()
        if position[2] < cfg["zmin"]:
            position[2] = cfg["zmin"]
        diffs = [wrap(arrivals[m] - arrivals[0], 17) for m in range(MICS)]
        largest = 0
        iterations = 0
        failed = not found[0] or sum(found[1:]) < 2
        converged = False
        while not failed and not converged and iterations < min(max(cfg["max_iter"], 1), MAX_ITER):
            iterations += 1
            position, status, converged, failed, largest = self._iterate(position, diffs, found, status)
        quality = min(largest >> 2, 0xFFFF)
        status |= iterations
        if failed:
            status |= ST_FAILED
            if not cfg["track_enable"]:
                status |= ST_BYPASS
            report = position
        else:
            report, status = self._track(position, status)
        x, y, z = (v & 0xFFFF for v in report)
        return x, y, z, quality, status, lag & 0xFFFF


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def arrivals_for(point_mm, config=None, offset=-400, error_mm=None):
    """Return the six arrivals (1/16 sample, rounded) of a pen at point_mm, mic 0 at offset."""
    cfg = dict(DEFAULT_CONFIG)
    if config:
        cfg.update(config)
    speed = cfg["sound"] / 4096.0
    ranges = []
    for mic, (qx, qy) in enumerate(cfg["mic_pos"]):
        dx = point_mm[0] - qx / 16.0
        dy = point_mm[1] - qy / 16.0
        rng = math.sqrt(dx * dx + dy * dy + point_mm[2] ** 2)
        if error_mm:
            rng += error_mm[mic]
        ranges.append(rng)
    return [offset + round(16.0 * (r - ranges[0]) / speed) for r in ranges]


def float_solve(arrivals, found, point_mm, config=None, iterations=20):
    """Return the float least-squares (x, y) in mm of the given arrivals, z held at point_mm's, for the error study."""
    cfg = dict(DEFAULT_CONFIG)
    if config:
        cfg.update(config)
    speed = cfg["sound"] / 4096.0
    mics = [(qx / 16.0, qy / 16.0) for qx, qy in cfg["mic_pos"]]
    x, y, z = point_mm
    for _ in range(iterations):
        r0 = max(math.sqrt((x - mics[0][0]) ** 2 + (y - mics[0][1]) ** 2 + z * z), 1e-6)
        sxx = sxy = syy = bx = by = 0.0
        for m in range(1, MICS):
            if not found[m]:
                continue
            rm = max(math.sqrt((x - mics[m][0]) ** 2 + (y - mics[m][1]) ** 2 + z * z), 1e-6)
            gx = (x - mics[m][0]) / rm - (x - mics[0][0]) / r0
            gy = (y - mics[m][1]) / rm - (y - mics[0][1]) / r0
            res = rm - r0 - (arrivals[m] - arrivals[0]) * speed / 16.0
            sxx += gx * gx
            sxy += gx * gy
            syy += gy * gy
            bx += gx * res
            by += gy * res
        det = sxx * syy - sxy * sxy
        x -= (syy * bx - sxy * by) / det
        y -= (sxx * by - sxy * bx) / det
    return x, y


def to_signed16(value):
    """Return a 16-bit report field as a signed number."""
    return wrap(value, 16)


# ----------------------------------------------------------------------------
# Error study
# ----------------------------------------------------------------------------

def error_study(heights, step_mm):
    """Print the first-fix error over the tablet grid at each height, in mm."""
    print(f"{'z':>5} {'points':>6} {'xy max':>7} {'xy rms':>7} {'z max':>7} {'z rms':>7} "
          f"{'ref xy':>7} {'2x2':>5} {'iter':>5} {'quality':>8}")
    for height in heights:
        count = 0
        worst_xy = 0.0
        sum_xy = 0.0
        worst_z = 0.0
        sum_z = 0.0
        worst_ref = 0.0
        fallbacks = 0
        most_iter = 0
        worst_quality = 0
        steps_x = int(round(320.0 / step_mm))
        steps_y = int(round(200.0 / step_mm))
        for i in range(steps_x + 1):
            for j in range(steps_y + 1):
                x = i * step_mm
                y = j * step_mm
                solver = Solver()
                arrivals = arrivals_for((x, y, height))
                rx, ry, rz, quality, status, _ = solver.solve(arrivals, [1] * MICS, 0)
                fix = [to_signed16(v) / 16.0 for v in (rx, ry, rz)]
                ref = float_solve(arrivals, [1] * MICS, (x, y, height))
                err_xy = math.hypot(fix[0] - x, fix[1] - y)
                err_z = abs(fix[2] - height)
                worst_xy = max(worst_xy, err_xy)
                sum_xy += err_xy ** 2
                worst_z = max(worst_z, err_z)
                sum_z += err_z ** 2
                worst_ref = max(worst_ref, math.hypot(ref[0] - x, ref[1] - y))
                fallbacks += 1 if status & ST_FALLBACK else 0
                most_iter = max(most_iter, status & 0xF)
                worst_quality = max(worst_quality, quality)
                count += 1
        print(f"{height:5.1f} {count:6d} {worst_xy:7.3f} {math.sqrt(sum_xy / count):7.3f} {worst_z:7.3f} "
              f"{math.sqrt(sum_z / count):7.3f} {worst_ref:7.3f} {fallbacks:5d} {most_iter:5d} {worst_quality / 16.0:8.3f}")


# ----------------------------------------------------------------------------
# Unit bench cases
# ----------------------------------------------------------------------------

OP_BURST = 0
OP_TRACK_RESET = 1
OP_TRACK_ENABLE = 2
OP_RESET = 3
OP_ABORT = 4


def case_line(op, found=0, lag=0, arrivals=(0,) * MICS, report=(0,) * 6):
    """Return one case record: op, found, lag, six arrivals, expected report, as hex."""
    word = op
    word = (word << 8) | found
    word = (word << 16) | (lag & 0xFFFF)
    for mic in reversed(range(MICS)):
        word = (word << 16) | (arrivals[mic] & 0xFFFF)
    for field in reversed(report):
        word = (word << 16) | (field & 0xFFFF)
    return f"{word:056x}"


def bench_cases():
    """Return the unit bench records, from the default configuration."""
    solver = Solver()
    lines = []
    lag = 0x1200

    def burst(point, found=(1,) * MICS, error_mm=None):
        nonlocal lag
        lag = (lag + 800) & 0xFFFF
        arrivals = arrivals_for(point, error_mm=error_mm)
        mask = sum(1 << m for m in range(MICS) if found[m])
        report = solver.solve(arrivals, found, lag)
        lines.append(case_line(OP_BURST, mask, lag, arrivals, report))

    def reset_track():
        solver.track_reset()
        lines.append(case_line(OP_TRACK_RESET))

    def block_reset(during=None):
        nonlocal solver
        config = solver.config
        solver = Solver(config)
        if during is None:
            lines.append(case_line(OP_RESET))
        else:
            lines.append(case_line(OP_ABORT, 0x3F, 0, arrivals_for(during)))

    def enable(value):
        solver.config["track_enable"] = value
        lines.append(case_line(OP_TRACK_ENABLE, found=value))

    # First fix after reset, pen on the tablet and 5 mm above it
    burst((100.0, 60.0, 0.0))
    block_reset()
    burst((210.0, 140.0, 5.0))

    # Pen moving at 5 mm, filtered by the track
    for k in range(1, 5):
        burst((210.0 + 0.8 * k, 140.0 - 0.5 * k, 5.0))

    # Pen writing: track at 2 mm, then touching at 1 mm with range errors
    reset_track()
    for k in range(3):
        burst((150.0 + 0.3 * k, 100.0 + 0.2 * k, 2.0))
    for k in range(3, 8):
        burst((150.0 + 0.3 * k, 100.0 + 0.2 * k, 1.0), error_mm=(0.0, 0.1, -0.05, 0.08, -0.1, 0.05))

    # Lost track: a jump of 210 mm in x
    reset_track()
    burst((50.0, 100.0, 5.0))
    burst((50.5, 100.0, 5.0))
    burst((260.0, 100.0, 5.0))

    # Missing microphones: one, two, microphone 0, and too few
    burst((260.5, 100.5, 5.0), found=(1, 1, 0, 1, 1, 1))
    burst((261.0, 101.0, 5.0), found=(1, 1, 1, 0, 1, 0))
    burst((261.5, 101.5, 5.0), found=(0, 1, 1, 1, 1, 1))
    burst((262.0, 102.0, 5.0), found=(1, 1, 0, 0, 0, 0))

    # Tracker bypassed
    enable(0)
    burst((250.0, 50.0, 3.0))
    burst((251.0, 50.5, 3.0))
    enable(1)

    # Reset in the middle of a solve
    block_reset(during=(120.0, 80.0, 5.0))
    burst((121.0, 80.0, 5.0))

    # Positions over the tablet, each a first fix
    rng = random.Random(5)
    for _ in range(12):
        reset_track()
        burst((rng.uniform(10.0, 310.0), rng.uniform(10.0, 190.0), rng.choice((0.0, 1.0, 5.0, 20.0, 40.0))))

    # Random strokes with range errors and missing microphones
    point = [160.0, 100.0, 5.0]
    for _ in range(60):
        if rng.random() < 0.15:
            reset_track()
            point = [rng.uniform(0.0, 320.0), rng.uniform(0.0, 200.0), rng.uniform(0.0, 30.0)]
        else:
            point = [point[0] + rng.uniform(-3.0, 3.0), point[1] + rng.uniform(-3.0, 3.0),
                     max(0.0, point[2] + rng.uniform(-2.0, 2.0))]
        found = [0 if rng.random() < 0.08 else 1 for _ in range(MICS)]
        errors = [rng.gauss(0.0, 0.1) for _ in range(MICS)]
        burst(tuple(point), found=found, error_mm=errors)
    return lines


def config_words(config=None):
    """Return the configuration as the bench applies it, one 32-bit word each."""
    cfg = dict(DEFAULT_CONFIG)
    if config:
        cfg.update(config)
    words = [((qy & 0xFFFF) << 16) | (qx & 0xFFFF) for qx, qy in cfg["mic_pos"]]
    words += [cfg["sound"], cfg["start"][0] & 0xFFFF, cfg["start"][1] & 0xFFFF, cfg["start"][2] & 0xFFFF,
              cfg["zmin"] & 0xFFFF, cfg["max_iter"], cfg["det_floor"], cfg["alpha"], cfg["beta"], cfg["lost"]]
    return words


def write_cases(folder):
    """Write the unit bench configuration and case files into folder."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = "// Generated by model/upt_solve.py --cases; do not edit."
    config = [header] + [f"{word:08x}" for word in config_words()]
    (folder / "config.mem").write_text("\n".join(config) + "\n")
    (folder / "cases.mem").write_text("\n".join([header] + bench_cases()) + "\n")


def main():
    """Run the error study or write the bench cases."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--study", action="store_true", help="print the error study")
    parser.add_argument("--step", type=float, default=20.0, help="grid step in mm")
    parser.add_argument("--cases", metavar="FOLDER", help="write the unit bench case files")
    args = parser.parse_args()
    if args.cases:
        write_cases(args.cases)
    if args.study:
        error_study([0.0, 1.0, 5.0, 20.0], args.step)


if __name__ == "__main__":
    main()
