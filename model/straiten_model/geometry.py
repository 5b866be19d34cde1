# Probe geometry and configuration tables

from dataclasses import dataclass

import numpy as np

from .fixed import (CURVE_SEGMENTS, GeometryError, HEIGHT, PA_LINES, STRIPES, Tables, WIDTH, check_tilt,
                    release_positions, rotate, setup_rays, strip_spans, within_tilt)

FULL_LINES = 192
CONVEX_TILT_DEGREES = 26.5
CONVEX_APEX_X = 192.0
PA_FIRST_LIMIT = 64
CONFIGURATION_BASE = {0: 0x2000, 1: 0x4000}
COMMIT_OFFSET = 0x00C
STATUS_VALID = 0x1
STATUS_REJECTED = 0x2
STATUS_BUSY = 0x4
REASON_TILT = 6
REASON_CURVE_START = 9
REASON_CURVE_ORDER = 10
CURVE_MODE_BIT = 1 << 16
# Start rows of the generated curves, one segment every 40 rows
CURVE_START_ROWS = tuple(range(0, HEIGHT, HEIGHT // CURVE_SEGMENTS))
CURVE_FRACTION_BITS = 8


@dataclass
class Geometry:
    """Real-valued probe geometry: unsteered rays, steering angles, tapers, weights and PA rays."""
    name: str
    kind: str
    origin_x: np.ndarray
    origin_z: np.ndarray
    ray_angle: np.ndarray
    steering: np.ndarray
    pitch: float
    taper: np.ndarray
    weight: np.ndarray
    pa_first: int
    pa_pitch: float
    pa_origin_x: np.ndarray
    pa_origin_z: np.ndarray
    pa_ray_angle: np.ndarray
    depth_falloff: float = None

    @property
    def angles(self):
        return len(self.steering)

    @property
    def lines(self):
        return len(self.origin_x)

    def rotated(self, angle):
        """Origins and unit directions of every ray of one angle."""
        theta = self.ray_angle + np.radians(self.steering[angle])
        return self.origin_x, self.origin_z, np.sin(theta), np.cos(theta)

    def pa_rays(self):
        """Origins and unit directions of the 128 PA lines, which are never steered."""
        return self.pa_origin_x, self.pa_origin_z, np.sin(self.pa_ray_angle), np.cos(self.pa_ray_angle)

    def depth_weight(self, angle, rows):
        """Exact weight of one angle at the given rows, in u1.8 units.

        The steepest angle falls to depth_falloff of its row-0 weight at row 319, and an angle of steering theta
        falls by the same law with the exponent scaled by (theta / steepest)^2, so an unsteered angle keeps its
        weight."""
        rows = np.asarray(rows, dtype=float)
        steepest = float(np.abs(self.steering).max())
        if self.depth_falloff is None or steepest == 0.0:
            return np.full(rows.shape, float(self.weight[angle]))
        share = (self.steering[angle] / steepest) ** 2
        return float(self.weight[angle]) * self.depth_falloff ** (share * rows / (HEIGHT - 1))

    def depth_gain(self, rows):
        """Exact gain 2^23 / sum of the exact weights, in u1.15 units."""
        total = sum(self.depth_weight(angle, rows) for angle in range(self.angles))
        return (1 << 23) / total


def raised_cosine_taper(lines, ramp=8):
    ramp = min(ramp, lines // 2)
    position = np.minimum(np.arange(lines), lines - 1 - np.arange(lines))
    taper = np.ones(lines)
    inside = position < ramp
    taper[inside] = 0.5 * (1.0 - np.cos(np.pi * (position[inside] + 1) / (ramp + 1)))
    return taper


def steering_angles(count, span, explicit):
    if explicit is not None:
        return np.asarray(explicit, dtype=float)
    if count == 1:
        return np.zeros(1)
    return np.linspace(-span, span, count)


def linear_rays(index, pitch):
    """Rays of probe elements by index; elements outside 0..191 continue the same pattern."""
    origin_x = (WIDTH - 1) / 2.0 + (index - (FULL_LINES - 1) / 2.0) * pitch
    return origin_x, np.zeros(len(index)), np.zeros(len(index))


def convex_rays(index, radius, sector, apex_x):
    half = np.radians(sector)
    ray_angle = -half + index * (2.0 * half / (FULL_LINES - 1))
    origin_x = apex_x + radius * np.sin(ray_angle)
    origin_z = -radius + radius * np.cos(ray_angle)
    return origin_x, origin_z, ray_angle


def build_geometry(name, spec):
    """Geometry from a case's configuration description."""
    kind = spec["geometry"]
    lines = int(spec.get("lines", FULL_LINES))
    first = int(spec.get("first_line", (FULL_LINES - lines) // 2))
    if not 2 <= lines <= FULL_LINES or first < 0 or first + lines > FULL_LINES:
        raise ValueError(f"{name}: lines {first} to {first + lines - 1} do not fit a probe of {FULL_LINES} lines")
    pa_first = int(spec.get("pa_first", max(0, (lines - PA_LINES) // 2)))
    index = np.arange(first, first + lines)
    pa_index = np.arange(first + pa_first, first + pa_first + PA_LINES)

    # unsteered rays of the window and of the PA lines
    if kind == "linear":
        steering = steering_angles(spec.get("angles", 5), spec.get("span", 12.0), spec.get("steering"))
        pitch = spec.get("pitch", 2.0)
        rays = linear_rays(index, pitch)
        pa_rays = linear_rays(pa_index, pitch)
    elif kind == "convex":
        steering = steering_angles(spec.get("angles", 9), spec.get("span", 6.5), spec.get("steering"))
        sector = spec.get("sector", CONVEX_TILT_DEGREES - float(np.abs(steering).max()))
        shape = (spec.get("radius", 300.0), sector, spec.get("apex_x", CONVEX_APEX_X))
        rays = convex_rays(index, *shape)
        pa_rays = convex_rays(pa_index, *shape)
    else:
        raise ValueError(f"{name}: unknown geometry {kind!r}")

    count = len(steering)
    if not 5 <= count <= 11:
        raise ValueError(f"{name}: N = {count} is outside 5 to 11")
    weight = np.asarray(spec.get("weights", [256] * count), dtype=np.int64)
    if weight.shape != (count,) or weight.min() < 0 or weight.max() > 256:
        raise ValueError(f"{name}: weights must be {count} values from 0 to 256")

    # depth-dependent weights, which put the configuration in curve mode
    falloff = None
    if "depth_weights" in spec:
        depth = spec["depth_weights"]
        if not isinstance(depth, dict) or set(depth) != {"falloff"}:
            raise ValueError(f"{name}: depth_weights must give exactly falloff")
        falloff = float(depth["falloff"])
        if not 0.0 < falloff <= 1.0:
            raise ValueError(f"{name}: depth_weights falloff must lie above 0 and at most 1")

    pitch = float(spec.get("samples_per_pixel", 2.0))
    return Geometry(name=name, kind=kind, origin_x=rays[0], origin_z=rays[1], ray_angle=rays[2],
                    steering=steering, pitch=pitch, taper=raised_cosine_taper(lines, spec.get("taper_ramp", 8)),
                    weight=weight, pa_first=pa_first, pa_pitch=float(spec.get("pa_samples_per_pixel", pitch)),
                    pa_origin_x=pa_rays[0], pa_origin_z=pa_rays[1], pa_ray_angle=pa_rays[2], depth_falloff=falloff)


def quantize(value, fraction_bits, bits, signed=True):
    scaled = np.rint(np.asarray(value, dtype=float) * (1 << fraction_bits)).astype(np.int64)
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if scaled.min() < low or scaled.max() > high:
        raise ValueError(f"value out of range for {bits}-bit field with {fraction_bits} fraction bits")
    return scaled


def fit_curve(function, value_bits):
    """Eight segments through a real function of the row: each starts on the function and runs as the chord to the
    next start row (row 320 for the last), with eight more fraction bits than the result."""
    scale = 1 << CURVE_FRACTION_BITS
    knots = np.array(list(CURVE_START_ROWS) + [HEIGHT])
    values = np.asarray(function(knots), dtype=float)
    curve = np.zeros((CURVE_SEGMENTS, 3), dtype=np.int64)
    for segment in range(CURVE_SEGMENTS):
        start, end = int(knots[segment]), int(knots[segment + 1])
        low, high = values[segment], values[segment + 1]
        curve[segment] = (start, round(low * scale), round((high - low) * scale / (end - start)))
    if curve[:, 1].min() < 0 or curve[:, 1].max() >= 1 << value_bits:
        raise ValueError(f"a curve start value does not fit {value_bits} bits")
    return curve


def make_curves(geometry):
    """Weight curve of every angle and the gain curve that approximates 2^23 / sum of the exact weights."""
    weights = np.stack([fit_curve(lambda rows, angle=angle: geometry.depth_weight(angle, rows), 17)
                        for angle in range(geometry.angles)])
    return weights, fit_curve(geometry.depth_gain, 24)


def make_tables(geometry, allow_beyond_limit=False):
    """Integer configuration tables of a geometry; raises GeometryError beyond the tilt limit."""
    steering = np.radians(geometry.steering)
    total_weight = int(geometry.weight.sum())
    if total_weight == 0:
        raise ValueError(f"{geometry.name}: every weight is zero")
    gain = int(round(32768 * 256 / total_weight))
    if gain > 0xFFFF:
        raise ValueError(f"{geometry.name}: gain {gain} does not fit u1.15")

    tables = Tables(
        angles=geometry.angles,
        lines=geometry.lines,
        pitch=int(quantize(geometry.pitch, 12, 16, signed=False)),
        gain=gain,
        cos=quantize(np.cos(steering), 14, 16),
        sin=quantize(np.sin(steering), 14, 16),
        weight=geometry.weight.copy(),
        origin_x=quantize(geometry.origin_x, 8, 20),
        origin_z=quantize(geometry.origin_z, 8, 20),
        direction_x=quantize(np.sin(geometry.ray_angle), 14, 16),
        direction_z=quantize(np.cos(geometry.ray_angle), 14, 16),
        taper=quantize(geometry.taper, 8, 9, signed=False),
        release=np.zeros(STRIPES, dtype=np.int64),
        pa_first=geometry.pa_first,
        pa_pitch=int(quantize(geometry.pa_pitch, 12, 16, signed=False)),
    )
    if not allow_beyond_limit:
        check_tilt(tables)
        crossing = [message for rule, message in full_rate_rules(tables) if rule == 1]
        if crossing:
            raise GeometryError(f"{geometry.name}: {crossing[0]}")
    tables.release = release_positions(tables)
    if geometry.depth_falloff is not None:
        tables.curve_mode = True
        tables.weight_curves, tables.gain_curve = make_curves(geometry)
    return tables


def tilt_violations(tables):
    """Rays that the commit check sees beyond the limit: first and last ray of every angle."""
    failures = []
    for angle in range(tables.angles):
        for ray in (0, tables.lines - 1):
            exr, ezr = rotate(int(tables.direction_x[ray]), int(tables.direction_z[ray]),
                              int(tables.cos[angle]), int(tables.sin[angle]))
            if not within_tilt(np.int64(exr), np.int64(ezr)):
                failures.append((angle, ray, exr, ezr))
    return failures


def curve_start_rows(tables):
    """Start rows of the curves that a commit in curve mode checks: the weight curves of angles 0 to N - 1 and the
    gain curve."""
    curves = [tables.weight_curves[angle] for angle in range(tables.angles)] + [tables.gain_curve]
    return [[int(row) for row in np.asarray(curve)[:, 0]] for curve in curves]


def curve_reason(tables):
    """Reason 9 or 10 for the curves of a configuration in curve mode, 0 otherwise."""
    if not tables.curve_mode:
        return 0
    rows = curve_start_rows(tables)
    if any(curve[0] != 0 for curve in rows):
        return REASON_CURVE_START
    if any(later <= earlier for curve in rows for earlier, later in zip(curve, curve[1:])):
        return REASON_CURVE_ORDER
    return 0


def commit_reason(tables):
    """Reason code of the first commit check that fails, or 0 when the configuration is valid."""
    curves = curve_reason(tables)
    checks = [
        (1, 5 <= tables.angles <= 11),
        (2, 2 <= tables.lines <= FULL_LINES),
        (3, tables.pitch != 0),
        (4, tables.weight.max() <= 256 and tables.taper.max() <= 256),
        (5, tables.release.max() <= tables.lines - 1),
        (REASON_TILT, not tilt_violations(tables)),
        (8, tables.pa_first <= PA_FIRST_LIMIT),
        (REASON_CURVE_START, curves != REASON_CURVE_START),
        (REASON_CURVE_ORDER, curves != REASON_CURVE_ORDER),
    ]
    return next((reason for reason, passed in checks if not passed), 0)


def full_rate_rules(tables):
    """Breaks of the two table rules that the engine does not check, as (rule, message) pairs."""
    broken = []
    for angle in range(tables.angles):
        setup = setup_rays(tables, angle)

        # rule 1: rays in order and less than 256 pixels apart on the first and last row
        for row in (0, HEIGHT - 1):
            crossing = -(setup.d0 + row * setup.dz) / setup.dx
            gap = np.diff(crossing)
            if (gap <= 0).any() or (gap >= 256).any():
                broken.append((1, f"angle {angle}: rays cross or lie 256 pixels apart on row {row}"))
                break

        # rule 2: first strip in stripes 0 to 5, last two strips in stripes 6 to 11
        low, high = strip_spans(setup)
        first = high[0] > low[0]
        if first.any() and (high[0][first] - 1).max() >= WIDTH // 2:
            broken.append((2, f"angle {angle}: strip u = 1 reaches column {(high[0][first] - 1).max()}"))
        last_low = low[-2:] if tables.lines > 2 else low[-1:]
        last_high = high[-2:] if tables.lines > 2 else high[-1:]
        last = last_high > last_low
        if last.any() and last_low[last].min() < WIDTH // 2:
            broken.append((2, f"angle {angle}: the last strips come down to column {last_low[last].min()}"))
    return broken


def register_writes(tables, slot):
    """(address, data) pairs that load a configuration into a slot and commit it."""
    base = CONFIGURATION_BASE[slot]
    shape = (tables.angles & 0xF) | ((tables.lines & 0xFF) << 8) | (CURVE_MODE_BIT if tables.curve_mode else 0)
    writes = [
        (base + 0x000, shape),
        (base + 0x004, tables.pitch & 0xFFFF),
        (base + 0x008, tables.gain & 0xFFFF),
        (base + 0x010, tables.pa_first & 0xFF),
        (base + 0x014, tables.pa_pitch & 0xFFFF),
    ]

    # angle rotations and weights
    for angle in range(tables.angles):
        cos = int(tables.cos[angle]) & 0xFFFF
        sin = int(tables.sin[angle]) & 0xFFFF
        writes.append((base + 0x040 + 8 * angle, cos | (sin << 16)))
        writes.append((base + 0x044 + 8 * angle, int(tables.weight[angle]) & 0x1FF))

    # curves, written only in curve mode
    if tables.curve_mode:
        for angle in range(tables.angles):
            writes += curve_writes(base + 0x200 + 128 * angle, tables.weight_curves[angle], 17, 18)
        writes += curve_writes(base + 0x780, tables.gain_curve, 24, 25)

    # stripe release positions
    for stripe in range(STRIPES):
        writes.append((base + 0x100 + 4 * stripe, int(tables.release[stripe]) & 0xFF))

    # unsteered rays
    for ray in range(tables.lines):
        row = base + 0x1000 + 16 * ray
        writes.append((row + 0x0, int(tables.origin_x[ray]) & 0xFFFFFFFF))
        writes.append((row + 0x4, int(tables.origin_z[ray]) & 0xFFFFFFFF))
        ex = int(tables.direction_x[ray]) & 0xFFFF
        ez = int(tables.direction_z[ray]) & 0xFFFF
        writes.append((row + 0x8, ex | (ez << 16)))
        writes.append((row + 0xC, int(tables.taper[ray]) & 0x1FF))

    writes.append((base + COMMIT_OFFSET, 1))
    return writes


def curve_writes(address, curve, value_bits, slope_bits):
    """(address, data) pairs of one curve, with the slope sign-extended as a read returns it."""
    writes = []
    for segment, (start_row, start_value, slope) in enumerate(np.asarray(curve).tolist()):
        row = address + 16 * segment
        slope &= (1 << slope_bits) - 1
        if slope >> (slope_bits - 1):
            slope -= 1 << slope_bits
        writes.append((row + 0x0, start_row & 0x1FF))
        writes.append((row + 0x4, start_value & ((1 << value_bits) - 1)))
        writes.append((row + 0x8, slope & 0xFFFFFFFF))
    return writes
