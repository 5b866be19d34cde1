# Bit-exact compounding arithmetic

from dataclasses import dataclass

import numpy as np

WIDTH = 384
HEIGHT = 320
SAMPLES = 640
PA_LINES = 128
STRIPE_WIDTH = 32
STRIPES = WIDTH // STRIPE_WIDTH
ACCUMULATOR_LIMIT = 1 << 18

# Depth-dependent weights: eight segments of (start row, start value, slope) a curve
CURVE_SEGMENTS = 8
WEIGHT_ACCUMULATOR_BITS = 27
GAIN_ACCUMULATOR_BITS = 34
WEIGHT_LIMIT = 256
GAIN_LIMIT = 65535


class GeometryError(ValueError):
    pass


@dataclass
class Tables:
    angles: int
    lines: int
    pitch: int
    gain: int
    cos: np.ndarray
    sin: np.ndarray
    weight: np.ndarray
    origin_x: np.ndarray
    origin_z: np.ndarray
    direction_x: np.ndarray
    direction_z: np.ndarray
    taper: np.ndarray
    release: np.ndarray
    pa_first: int = 0
    pa_pitch: int = 0
    curve_mode: bool = False
    weight_curves: np.ndarray = None
    gain_curve: np.ndarray = None


@dataclass
class StripSetup:
    exr: np.ndarray
    ezr: np.ndarray
    rx: np.ndarray
    rz: np.ndarray
    dx: np.ndarray
    dz: np.ndarray
    r0: np.ndarray
    d0: np.ndarray


def rotate(ex, ez, c, s):
    exr = (ex * c + ez * s + (1 << 13)) >> 14
    ezr = (ez * c - ex * s + (1 << 13)) >> 14
    return exr, ezr


def within_tilt(exr, ezr):
    return (2 * np.abs(exr) <= ezr) & (ezr > 0)


def setup_rays(tables, angle):
    ox = tables.origin_x.astype(np.int64)
    oz = tables.origin_z.astype(np.int64)
    ex = tables.direction_x.astype(np.int64)
    ez = tables.direction_z.astype(np.int64)
    c = np.int64(tables.cos[angle])
    s = np.int64(tables.sin[angle])
    pitch = np.int64(tables.pitch)

    exr, ezr = rotate(ex, ez, c, s)
    rx = (exr * pitch + (1 << 9)) >> 10
    rz = (ezr * pitch + (1 << 9)) >> 10
    dx = ezr * 4
    dz = -exr * 4
    r0 = -((ox * rx + oz * rz + (1 << 7)) >> 8)
    d0 = -((ox * dx + oz * dz + (1 << 7)) >> 8)
    return StripSetup(exr, ezr, rx, rz, dx, dz, r0, d0)


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


def strip_spans(setup):
    """Member columns [low, high) of every strip u = 1..U-1 on every row."""
    if (setup.dx <= 0).any():
        raise GeometryError("a rotated ray does not point into the grid (ez' <= 0)")
    rows = np.arange(HEIGHT, dtype=np.int64)

    # solve d >= 0 on the left ray and d < 0 on the right ray for x
    left = setup.d0[:-1, None] + rows[None, :] * setup.dz[:-1, None]
    right = setup.d0[1:, None] + rows[None, :] * setup.dz[1:, None]
    low = ceil_div(-left, setup.dx[:-1, None])
    high = ceil_div(-right, setup.dx[1:, None])

    low = np.clip(low, 0, WIDTH)
    high = np.clip(high, 0, WIDTH)
    return low, np.maximum(high, low)


def member_pixels(low, high):
    """Expand per-row spans into flat (strip, z, x) index arrays."""
    counts = (high - low).ravel()
    total = int(counts.sum())
    cell = np.repeat(np.arange(counts.size), counts)
    start = np.cumsum(counts) - counts
    x = low.ravel()[cell] + (np.arange(total) - start[cell])
    strip, z = np.divmod(cell, HEIGHT)
    return strip.astype(np.int64), z.astype(np.int64), x.astype(np.int64)


def check_tilt(tables):
    for angle in range(tables.angles):
        setup = setup_rays(tables, angle)
        bad = ~within_tilt(setup.exr, setup.ezr)
        if bad.any():
            ray = int(np.flatnonzero(bad)[0])
            raise GeometryError(
                f"angle {angle} ray {ray}: ex'={int(setup.exr[ray])} ez'={int(setup.ezr[ray])} breaks 2|ex'| <= ez'")


def release_positions(tables):
    """R[s]: the largest u whose strip of any angle has a member pixel in stripe s."""
    release = np.zeros(STRIPES, dtype=np.int64)
    for angle in range(tables.angles):
        low, high = strip_spans(setup_rays(tables, angle))
        touched = high > low
        first = low // STRIPE_WIDTH
        last = (high - 1) // STRIPE_WIDTH
        u = np.broadcast_to(np.arange(1, tables.lines)[:, None], low.shape)
        for stripe in range(STRIPES):
            hit = touched & (first <= stripe) & (last >= stripe)
            if hit.any():
                release[stripe] = max(release[stripe], int(u[hit].max()))
    return release


def wrap(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def step_curve(curve, bits, limit):
    """Rounded and clamped value of a curve on every row, stepped in an accumulator of the given width."""
    start_row, start_value, slope = (np.asarray(curve, dtype=np.int64)[:, field].tolist() for field in range(3))
    values = np.empty(HEIGHT, dtype=np.int64)
    segment = 0
    accumulator = wrap(start_value[0], bits)
    for row in range(HEIGHT):
        # load at row 0 and at the next segment's start row, add the slope otherwise
        if row == 0:
            pass
        elif segment + 1 < CURVE_SEGMENTS and row == start_row[segment + 1]:
            segment += 1
            accumulator = wrap(start_value[segment], bits)
        else:
            accumulator = wrap(accumulator + slope[segment], bits)
        values[row] = min(limit, max(0, wrap(accumulator + (1 << 7), bits) >> 8))
    return values


def weight_rows(tables, angle):
    """w(z) of one angle on every row."""
    return step_curve(tables.weight_curves[angle], WEIGHT_ACCUMULATOR_BITS, WEIGHT_LIMIT)


def gain_rows(tables):
    """G(z) on every row."""
    return step_curve(tables.gain_curve, GAIN_ACCUMULATOR_BITS, GAIN_LIMIT)


def angle_detail(tables, angle, lines):
    """Every intermediate value of one angle's valid member pixels, keyed by the names of the arithmetic."""
    setup = setup_rays(tables, angle)
    if not within_tilt(setup.exr, setup.ezr).all():
        raise GeometryError(f"angle {angle}: a rotated ray breaks the tilt limit")

    low, high = strip_spans(setup)
    strip, z, x = member_pixels(low, high)
    left = strip
    right = strip + 1

    # depth on both rays
    r_left = setup.r0[left] + x * setup.rx[left] + z * setup.rz[left]
    r_right = setup.r0[right] + x * setup.rx[right] + z * setup.rz[right]
    i_left = r_left >> 16
    i_right = r_right >> 16
    valid = (i_left >= 0) & (i_left <= SAMPLES - 2) & (i_right >= 0) & (i_right <= SAMPLES - 2)

    left, right, z, x = left[valid], right[valid], z[valid], x[valid]
    r_left, r_right = r_left[valid], r_right[valid]
    i_left, i_right = i_left[valid], i_right[valid]

    # interpolate along each ray
    samples = lines.astype(np.int64).reshape(-1)
    base_left = (angle * tables.lines + left) * SAMPLES + i_left
    base_right = (angle * tables.lines + right) * SAMPLES + i_right
    fraction_left = (r_left >> 12) & 15
    fraction_right = (r_right >> 12) & 15
    v_left = samples[base_left] * 16 + (samples[base_left + 1] - samples[base_left]) * fraction_left
    v_right = samples[base_right] * 16 + (samples[base_right + 1] - samples[base_right]) * fraction_right

    # lateral fraction from the ray distances
    n_left = (setup.d0[left] + x * setup.dx[left] + z * setup.dz[left]) >> 8
    n_right = (setup.d0[right] + x * setup.dx[right] + z * setup.dz[right]) >> 8
    f = (256 * n_left) // (n_left - n_right)

    # blend, taper and weight
    v = (v_left * 256 + (v_right - v_left) * f + 128) >> 8
    taper = tables.taper.astype(np.int64)
    t = (taper[left] * 256 + (taper[right] - taper[left]) * f + 128) >> 8
    if tables.curve_mode:
        tw = (t * weight_rows(tables, angle)[z] + 128) >> 8
    else:
        tw = (t * int(tables.weight[angle]) + 128) >> 8
    q = (v * tw + 64) >> 7
    return {"pixel": z * WIDTH + x, "strip": right, "r_left": r_left, "r_right": r_right,
            "v_left": v_left, "v_right": v_right, "n_left": n_left, "n_right": n_right,
            "f": f, "v": v, "t": t, "tw": tw, "q": q}


def contributions(tables, angle, lines):
    """Flat pixel index and q of every update that one angle sends."""
    detail = angle_detail(tables, angle, lines)
    return detail["pixel"], detail["q"]


def compound(tables, lines):
    """Accumulator S (u13.5) of one set; lines is uint8 [angle, u, sample]."""
    lines = np.asarray(lines)
    if lines.shape != (tables.angles, tables.lines, SAMPLES):
        raise ValueError(f"lines must have shape {(tables.angles, tables.lines, SAMPLES)}, got {lines.shape}")
    total = np.zeros(WIDTH * HEIGHT, dtype=np.int64)
    for angle in range(tables.angles):
        pixel, q = contributions(tables, angle, lines)
        total += np.bincount(pixel, weights=q, minlength=WIDTH * HEIGHT).astype(np.int64)
    if total.max(initial=0) >= ACCUMULATOR_LIMIT:
        raise OverflowError("accumulator exceeds 18 bits")
    return total.reshape(HEIGHT, WIDTH)


def normalize(accumulator, gain):
    """Output bytes from S with one gain, or with one gain a row when gain holds a value for every row."""
    if np.ndim(gain):
        gain = np.asarray(gain, dtype=np.int64).reshape(HEIGHT, 1)
    else:
        gain = int(gain)
    out = (accumulator.astype(np.int64) * gain + (1 << 19)) >> 20
    return np.minimum(out, 255).astype(np.uint8)


def frame_gain(tables):
    return gain_rows(tables) if tables.curve_mode else tables.gain


def compound_frame(tables, lines):
    return normalize(compound(tables, lines), frame_gain(tables))


def strip_loads(tables):
    """Member pixel count of every strip, [angle, u - 1]."""
    loads = np.zeros((tables.angles, tables.lines - 1), dtype=np.int64)
    for angle in range(tables.angles):
        low, high = strip_spans(setup_rays(tables, angle))
        loads[angle] = (high - low).sum(axis=1)
    return loads
