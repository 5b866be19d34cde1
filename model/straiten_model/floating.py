# Floating-point compounding

import numpy as np

from .fixed import HEIGHT, SAMPLES, WIDTH, gain_rows, member_pixels, weight_rows


def float_spans(origin_x, origin_z, direction_x, direction_z):
    """Member columns [low, high) of every strip on every row, from the real rays."""
    rows = np.arange(HEIGHT, dtype=float)
    crossing = origin_x[:, None] + (rows[None, :] - origin_z[:, None]) * (direction_x / direction_z)[:, None]
    low = np.ceil(crossing[:-1]).astype(np.int64)
    high = np.ceil(crossing[1:]).astype(np.int64)
    low = np.clip(low, 0, WIDTH)
    high = np.clip(high, 0, WIDTH)
    return low, np.maximum(high, low)


def float_angle(geometry, angle, lines, weights=None):
    """Real-valued counterpart of the fixed-point angle detail, with the exact weight of every row unless weights
    gives one for each angle and row (u1.8)."""
    origin_x, origin_z, direction_x, direction_z = geometry.rotated(angle)
    strip, z, x = member_pixels(*float_spans(origin_x, origin_z, direction_x, direction_z))
    left = strip
    right = strip + 1

    # depth and distance on both rays
    def project(ray):
        offset_x = x - origin_x[ray]
        offset_z = z - origin_z[ray]
        depth = (offset_x * direction_x[ray] + offset_z * direction_z[ray]) * geometry.pitch
        distance = offset_x * direction_z[ray] - offset_z * direction_x[ray]
        return depth, distance

    r_left, d_left = project(left)
    r_right, d_right = project(right)
    valid = (r_left >= 0) & (r_left < SAMPLES - 1) & (r_right >= 0) & (r_right < SAMPLES - 1)
    left, right, z, x = left[valid], right[valid], z[valid], x[valid]
    r_left, r_right, d_left, d_right = r_left[valid], r_right[valid], d_left[valid], d_right[valid]

    # interpolate along each ray
    samples = lines.astype(float)

    def along(ray, depth):
        index = np.floor(depth).astype(np.int64)
        line = samples[angle, ray]
        low = line[np.arange(len(ray)), index]
        high = line[np.arange(len(ray)), index + 1]
        return low + (high - low) * (depth - index)

    v_left = along(left, r_left)
    v_right = along(right, r_right)

    # blend across, taper and weight
    width = d_left - d_right
    f = d_left / width
    v = v_left + (v_right - v_left) * f
    taper_left = geometry.taper[left]
    taper_right = geometry.taper[right]
    t = taper_left + (taper_right - taper_left) * f
    weight = (geometry.depth_weight(angle, z) if weights is None else np.asarray(weights[angle], float)[z]) / 256.0
    return {"pixel": z * WIDTH + x, "strip": right, "r_left": r_left, "r_right": r_right,
            "d_left": d_left, "d_right": d_right, "v_left": v_left, "v_right": v_right,
            "width": width, "f": f, "v": v, "t": t,
            "taper_step": np.abs(taper_right - taper_left), "c": v * t * weight}


def float_frame(geometry, lines, weights=None, gains=None):
    """Real-valued output frame, unrounded: the sum of contributions over the sum of the exact weights of each row,
    or, with weights [angle, row] (u1.8) and gains [row] (u1.15), the sum weighted and scaled by those."""
    total = np.zeros(WIDTH * HEIGHT)
    for angle in range(geometry.angles):
        detail = float_angle(geometry, angle, lines, weights)
        total += np.bincount(detail["pixel"], weights=detail["c"], minlength=WIDTH * HEIGHT)
    total = total.reshape(HEIGHT, WIDTH)
    if gains is not None:
        return total * (np.asarray(gains, float) / 32768.0)[:, None]
    rows = np.arange(HEIGHT)
    weight_sum = sum(geometry.depth_weight(angle, rows) for angle in range(geometry.angles)) / 256.0
    return total / weight_sum[:, None]


def curve_error(geometry, tables, lines):
    """Error of the stepped curves of a configuration in curve mode against its exact depth-dependent weights.

    Weights are in units of w, gains in units of G and frames in output LSB. The frame error compares two
    real-valued frames, one with the stepped weights and gains and one with the exact weights and their exact
    normalization, so it leaves out every other rounding of the fixed-point arithmetic."""
    rows = np.arange(HEIGHT)
    stepped = np.array([weight_rows(tables, angle) for angle in range(geometry.angles)], dtype=float)
    exact = np.array([geometry.depth_weight(angle, rows) for angle in range(geometry.angles)])
    gains = gain_rows(tables).astype(float)
    exact_gains = geometry.depth_gain(rows)
    normalization = gains * stepped.sum(axis=0) / (1 << 23) - 1.0

    reference = float_frame(geometry, lines)
    curves = float_frame(geometry, lines, stepped, gains)
    return {
        "weight": float(np.abs(stepped - exact).max()),
        "gain": float(np.abs(gains - exact_gains).max()),
        "gain_relative": float(np.abs(gains / exact_gains - 1.0).max()),
        "normalization": float(np.abs(normalization).max()),
        "curves_max": float(np.abs(curves - reference).max()),
        "curves_mean": float(np.abs(curves - reference).mean()),
        "steepest_bottom": float(stepped[:, -1].min()),
    }
