# Scalar strip arithmetic

import math
from dataclasses import dataclass, field

import numpy as np

WIDTH = 384
HEIGHT = 320
SAMPLES = 640
LAST_VALID_INDEX = 638
STRIPE_COLUMNS = 32
STRIPES = 12
FULL_LINES = 192
ACCUMULATOR_LIMIT = (1 << 18) - 1
UNIT = 256
SEGMENTS = 8
WEIGHT_CURVE = {"accumulator_bits": 27, "limit": 256}
GAIN_CURVE = {"accumulator_bits": 34, "limit": 65535}


class LaneGeometryError(ValueError):
    pass


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class RaySetup:
    exr: int
    ezr: int
    rx: int
    rz: int
    dx: int
    dz: int
    r0: int
    d0: int


def rotate(ex, ez, c, s):
    return round_shift(ex * c + ez * s, 14), round_shift(ez * c - ex * s, 14)


def within_tilt(exr, ezr):
    return 2 * abs(exr) <= ezr


def setup_ray(ox, oz, ex, ez, c, s, pitch):
    exr, ezr = rotate(ex, ez, c, s)
    rx = round_shift(exr * pitch, 10)
    rz = round_shift(ezr * pitch, 10)
    dx = ezr * 4
    dz = -exr * 4
    r0 = -round_shift(ox * rx + oz * rz, 8)
    d0 = -round_shift(ox * dx + oz * dz, 8)
    return RaySetup(exr, ezr, rx, rz, dx, dz, r0, d0)


def depth(ray, x, z):
    return ray.r0 + x * ray.rx + z * ray.rz


def distance(ray, x, z):
    return ray.d0 + x * ray.dx + z * ray.dz


def first_column(ray, z):
    # Find the smallest x with d >= 0, which needs dx > 0 (every ray inside the tilt limit has it).
    return -((ray.d0 + z * ray.dz) // ray.dx)


@dataclass
class Configuration:
    angles: int
    lines: int
    pitch: int
    gain: int
    cos: list
    sin: list
    weight: list
    origin_x: list
    origin_z: list
    direction_x: list
    direction_z: list
    taper: list
    release: list = field(default_factory=lambda: [0] * STRIPES)
    pa_first: int = 0
    pa_pitch: int = 0
    curve_mode: bool = False
    weight_curves: list = None
    gain_curve: list = None

    def ray(self, angle, u):
        return setup_ray(self.origin_x[u], self.origin_z[u], self.direction_x[u], self.direction_z[u],
                         self.cos[angle], self.sin[angle], self.pitch)

    def rays(self, angle):
        return [self.ray(angle, u) for u in range(self.lines)]


@dataclass
class PixelValues:
    x: int
    z: int
    strip: int
    r_left: int
    r_right: int
    d_left: int
    d_right: int
    index_left: int
    index_right: int
    fraction_left: int
    fraction_right: int
    n_left: int
    n_right: int
    f: int
    valid: bool
    v_left: int = 0
    v_right: int = 0
    v: int = 0
    t: int = 0
    tw: int = 0
    q: int = 0


def interpolate_sample(samples, index, fraction):
    return samples[index] * 16 + (samples[index + 1] - samples[index]) * fraction


def evaluate_pixel(left, right, strip, left_samples, right_samples, left_taper, right_taper, weight, x, z):
    """Every value of one pixel of strip (a, strip), or None when the pixel is not a member."""
    d_left = distance(left, x, z)
    d_right = distance(right, x, z)
    if not (d_left >= 0 and d_right < 0):
        return None

    # depth on both rays
    r_left = depth(left, x, z)
    r_right = depth(right, x, z)
    index_left, index_right = r_left >> 16, r_right >> 16
    fraction_left, fraction_right = (r_left >> 12) & 15, (r_right >> 12) & 15
    valid = 0 <= index_left <= LAST_VALID_INDEX and 0 <= index_right <= LAST_VALID_INDEX

    # lateral fraction
    n_left, n_right = d_left >> 8, d_right >> 8
    f = (UNIT * n_left) // (n_left - n_right)
    values = PixelValues(x, z, strip, r_left, r_right, d_left, d_right, index_left, index_right,
                         fraction_left, fraction_right, n_left, n_right, f, valid)
    if not valid:
        return values

    # interpolate, taper and weight
    values.v_left = interpolate_sample(left_samples, index_left, fraction_left)
    values.v_right = interpolate_sample(right_samples, index_right, fraction_right)
    values.v = (values.v_left * 256 + (values.v_right - values.v_left) * f + 128) >> 8
    values.t = (left_taper * 256 + (right_taper - left_taper) * f + 128) >> 8
    values.tw = (values.t * weight + 128) >> 8
    values.q = (values.v * values.tw + 64) >> 7
    return values


def curve_values(curve, accumulator_bits, limit):
    """Result of every row of a curve of (start row, start value, slope) segments, as "Curve stepping" states it.
    The accumulator is an unbounded integer here, and its range is asserted against the width instead."""
    values = []
    segment = 0
    accumulator = 0
    for z in range(HEIGHT):
        if z == 0:
            accumulator = curve[0][1]
        elif segment < SEGMENTS - 1 and z == curve[segment + 1][0]:
            segment += 1
            accumulator = curve[segment][1]
        else:
            accumulator += curve[segment][2]
        rounded = accumulator + (1 << 7)
        assert -(1 << (accumulator_bits - 1)) <= rounded < 1 << (accumulator_bits - 1), f"row {z} leaves the width"
        values.append(min(limit, max(0, rounded >> 8)))
    return values


def row_weights(configuration, angle):
    if configuration.curve_mode:
        return curve_values(configuration.weight_curves[angle], **WEIGHT_CURVE)
    return [configuration.weight[angle]] * HEIGHT


def row_gains(configuration):
    if configuration.curve_mode:
        return curve_values(configuration.gain_curve, **GAIN_CURVE)
    return [configuration.gain] * HEIGHT


def strip_pixels(configuration, angle, rays, strip, lines):
    """Values of every member pixel of strip (angle, strip), row by row and in increasing x."""
    left, right = rays[strip - 1], rays[strip]
    left_samples, right_samples = lines[angle][strip - 1], lines[angle][strip]
    left_taper, right_taper = configuration.taper[strip - 1], configuration.taper[strip]
    weights = row_weights(configuration, angle)
    for z in range(HEIGHT):
        low = max(0, first_column(left, z))
        high = min(WIDTH, first_column(right, z))
        for x in range(low, high):
            yield evaluate_pixel(left, right, strip, left_samples, right_samples, left_taper, right_taper,
                                 weights[z], x, z)


def angle_rays(configuration, angle):
    rays = configuration.rays(angle)
    for u, ray in enumerate(rays):
        if not within_tilt(ray.exr, ray.ezr):
            raise LaneGeometryError(f"angle {angle}, ray {u}: ex' = {ray.exr}, ez' = {ray.ezr}")
    return rays


def compound(configuration, lines):
    """Accumulator S of one set as a flat row-major list, with lines[angle][u] holding 640 samples."""
    total = [0] * (WIDTH * HEIGHT)
    for angle in range(configuration.angles):
        rays = angle_rays(configuration, angle)
        for strip in range(1, configuration.lines):
            for values in strip_pixels(configuration, angle, rays, strip, lines):
                if values.valid:
                    total[values.z * WIDTH + values.x] += values.q
    return total


def normalize(total, gain):
    return min(255, (total * gain + (1 << 19)) >> 20)


def frame(configuration, lines):
    """Output bytes of one set as a flat row-major list, with the gain of each row."""
    gains = row_gains(configuration)
    return [normalize(total, gains[index // WIDTH]) for index, total in enumerate(compound(configuration, lines))]


def usual_gain(weights):
    # Round 2^23 / sum(w) half up in integers, because a float round would tie to even.
    return (2 * (1 << 23) + sum(weights)) // (2 * sum(weights))


# brute-force membership

ROW_GRID, COLUMN_GRID = np.mgrid[0:HEIGHT, 0:WIDTH].astype(np.int64)


def distance_grid(ray):
    return ray.d0 + COLUMN_GRID * ray.dx + ROW_GRID * ray.dz


def membership_count(configuration, angle):
    """Number of strips of one angle that claim each pixel, by testing every strip at every pixel."""
    rays = configuration.rays(angle)
    count = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    previous = distance_grid(rays[0])
    for strip in range(1, configuration.lines):
        current = distance_grid(rays[strip])
        count += (previous >= 0) & (current < 0)
        previous = current
    return count


def stripes_touched(configuration, angle):
    """For every strip u = 1 .. U - 1 of one angle, the stripes that hold one of its member pixels."""
    rays = configuration.rays(angle)
    touched = {}
    previous = distance_grid(rays[0])
    for strip in range(1, configuration.lines):
        current = distance_grid(rays[strip])
        member = (previous >= 0) & (current < 0)
        stripes = member.reshape(HEIGHT, STRIPES, STRIPE_COLUMNS).any(axis=(0, 2))
        touched[strip] = {int(s) for s in np.flatnonzero(stripes)}
        previous = current
    return touched


def release_positions(configuration):
    """R[s] as the largest u of any angle with a member pixel in stripe s, None for a stripe no strip touches."""
    release = [None] * STRIPES
    for angle in range(configuration.angles):
        for strip, stripes in stripes_touched(configuration, angle).items():
            for stripe in stripes:
                release[stripe] = strip if release[stripe] is None else max(release[stripe], strip)
    return release


def commit_reason(configuration):
    """Reason code of the first commit check that fails, 0 when every check passes."""
    def checked_curves():
        return configuration.weight_curves[:configuration.angles] + [configuration.gain_curve]

    def outer_rays_within_tilt():
        for angle in range(configuration.angles):
            for u in (0, configuration.lines - 1):
                ray = configuration.ray(angle, u)
                if not within_tilt(ray.exr, ray.ezr):
                    return False
        return True

    checks = [
        (1, lambda: 5 <= configuration.angles <= 11),
        (2, lambda: 2 <= configuration.lines <= FULL_LINES),
        (3, lambda: configuration.pitch != 0),
        (4, lambda: max(configuration.weight) <= 256 and max(configuration.taper[:configuration.lines]) <= 256),
        (5, lambda: max(configuration.release) <= configuration.lines - 1),
        (6, outer_rays_within_tilt),
        (8, lambda: configuration.pa_first <= 64),
        (9, lambda: not configuration.curve_mode or all(curve[0][0] == 0 for curve in checked_curves())),
        (10, lambda: not configuration.curve_mode
         or all(curve[j][0] > curve[j - 1][0] for curve in checked_curves() for j in range(1, SEGMENTS))),
    ]
    for reason, check in checks:
        if not check():
            return reason
    return 0


# probe geometry in floating point

def reference_linear_ray(element, element_pitch=2.0):
    return element_pitch * element + 0.5, 0.0, 0.0


def reference_convex_ray(element, radius=300.0, sector_degrees=20.0, apex_x=192.0):
    # Spread the elements evenly in angle over the sector, first element at -sector.
    lean = math.radians(-sector_degrees + element * 2.0 * sector_degrees / (FULL_LINES - 1))
    return apex_x + radius * math.sin(lean), -radius + radius * math.cos(lean), lean


def along_ray(origin_x, origin_z, lean, point_x, point_z):
    """Axial and lateral distance of a point from a ray (lateral positive toward +x)."""
    offset_x, offset_z = point_x - origin_x, point_z - origin_z
    axial = offset_x * math.sin(lean) + offset_z * math.cos(lean)
    lateral = offset_x * math.cos(lean) - offset_z * math.sin(lean)
    return axial, lateral


# conversion to and from the model's tables

def from_model_tables(tables):
    def values(array):
        return [int(value) for value in array]

    return Configuration(
        angles=int(tables.angles), lines=int(tables.lines), pitch=int(tables.pitch), gain=int(tables.gain),
        cos=values(tables.cos), sin=values(tables.sin), weight=values(tables.weight),
        origin_x=values(tables.origin_x), origin_z=values(tables.origin_z),
        direction_x=values(tables.direction_x), direction_z=values(tables.direction_z),
        taper=values(tables.taper), release=values(tables.release),
        pa_first=int(tables.pa_first), pa_pitch=int(tables.pa_pitch), curve_mode=bool(tables.curve_mode),
        weight_curves=None if tables.weight_curves is None else np.asarray(tables.weight_curves).tolist(),
        gain_curve=None if tables.gain_curve is None else np.asarray(tables.gain_curve).tolist())


def to_model_tables(tables_class, configuration):
    def array(values):
        return np.array(values, dtype=np.int64)

    return tables_class(
        angles=configuration.angles, lines=configuration.lines, pitch=configuration.pitch,
        gain=configuration.gain, cos=array(configuration.cos), sin=array(configuration.sin),
        weight=array(configuration.weight), origin_x=array(configuration.origin_x),
        origin_z=array(configuration.origin_z), direction_x=array(configuration.direction_x),
        direction_z=array(configuration.direction_z), taper=array(configuration.taper),
        release=array(configuration.release), pa_first=configuration.pa_first,
        pa_pitch=configuration.pa_pitch, curve_mode=configuration.curve_mode,
        weight_curves=None if configuration.weight_curves is None else array(configuration.weight_curves),
        gain_curve=None if configuration.gain_curve is None else array(configuration.gain_curve))
