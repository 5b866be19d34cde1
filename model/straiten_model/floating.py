# Floating-point compounding

import numpy as np

from .fixed import HEIGHT, SAMPLES, WIDTH, member_pixels


def float_spans(origin_x, origin_z, direction_x, direction_z):
    """Member columns [low, high) of every strip on every row, from the real rays."""
    rows = np.arange(HEIGHT, dtype=float)
    crossing = origin_x[:, None] + (rows[None, :] - origin_z[:, None]) * (direction_x / direction_z)[:, None]
    low = np.ceil(crossing[:-1]).astype(np.int64)
    high = np.ceil(crossing[1:]).astype(np.int64)
    low = np.clip(low, 0, WIDTH)
    high = np.clip(high, 0, WIDTH)
    return low, np.maximum(high, low)


def float_angle(geometry, angle, lines):
    """Real-valued counterpart of the fixed-point angle detail."""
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
    weight = geometry.weight[angle] / 256.0
    return {"pixel": z * WIDTH + x, "strip": right, "r_left": r_left, "r_right": r_right,
            "d_left": d_left, "d_right": d_right, "v_left": v_left, "v_right": v_right,
            "width": width, "f": f, "v": v, "t": t,
            "taper_step": np.abs(taper_right - taper_left), "c": v * t * weight}


def float_frame(geometry, lines):
    """Real-valued output frame: sum of contributions over the sum of weights, unrounded."""
    total = np.zeros(WIDTH * HEIGHT)
    for angle in range(geometry.angles):
        detail = float_angle(geometry, angle, lines)
        total += np.bincount(detail["pixel"], weights=detail["c"], minlength=WIDTH * HEIGHT)
    return (total / (geometry.weight.sum() / 256.0)).reshape(HEIGHT, WIDTH)
