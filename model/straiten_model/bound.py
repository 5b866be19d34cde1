# Fixed-point error bound

import argparse
import json
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from .fixed import HEIGHT, SAMPLES, WIDTH, angle_detail, compound_frame
from .floating import float_angle, float_frame
from .geometry import build_geometry, make_tables
from .scene import synthesize_set

PIXELS = WIDTH * HEIGHT
DIRECTION_ERROR = 2.0 ** -15 * (1.0 + 2.0 * np.sqrt(2.0))
ORIGIN_ERROR = np.sqrt(2.0) * 2.0 ** -9
COEFFICIENT_ERROR = 2.0 ** -17


@dataclass
class GeometryBound:
    reach: float
    depth: float
    distance: float


def geometry_bound(geometry, tables):
    """Largest depth error (samples) and distance error (pixels, after the floor to 1/256) of any member pixel."""
    reach = 0.0
    for angle in range(geometry.angles):
        detail = float_angle(geometry, angle, np.zeros((geometry.angles, geometry.lines, SAMPLES), np.uint8))
        for side in ("left", "right"):
            along = detail[f"r_{side}"] / geometry.pitch
            reach = max(reach, float(np.sqrt(along ** 2 + detail[f"d_{side}"] ** 2).max(initial=0.0)))

    origin_x = tables.origin_x / 256.0
    origin_z = tables.origin_z / 256.0
    span_x = max(WIDTH - 1 - origin_x.min(), origin_x.max())
    span_z = max(HEIGHT - 1 - origin_z.min(), origin_z.max())
    pitch_error = abs(tables.pitch / 4096.0 - geometry.pitch)

    direction = reach * np.sqrt(2.0) * DIRECTION_ERROR
    depth = (geometry.pitch * (direction + ORIGIN_ERROR) + (span_x + span_z + 1) * COEFFICIENT_ERROR
             + pitch_error * reach)
    distance = direction + ORIGIN_ERROR + COEFFICIENT_ERROR + 1.0 / 256
    return GeometryBound(reach, depth, distance)


def local_slope(lines, angle, ray, depth):
    """Largest sample step within one sample of the given depth on each ray."""
    line = lines[angle].astype(np.int64)
    steps = np.abs(np.diff(line, axis=1))
    index = np.floor(depth).astype(np.int64)
    slope = np.zeros(len(ray), dtype=np.int64)
    for offset in (-1, 0, 1):
        position = np.clip(index + offset, 0, SAMPLES - 2)
        slope = np.maximum(slope, steps[ray, position])
    return slope


def pixel_bound(geometry, tables, lines, limits):
    """Per-pixel error bound, excluded pixels and the largest geometric errors seen."""
    gain = tables.gain / 32768.0
    total_weight = geometry.weight.sum() / 256.0
    bound = np.full(PIXELS, 0.5)
    contribution = np.zeros(PIXELS)
    excluded = np.zeros(PIXELS, dtype=bool)
    depth_seen = distance_seen = 0.0

    for angle in range(geometry.angles):
        fixed = angle_detail(tables, angle, lines)
        real = float_angle(geometry, angle, lines)
        if len(np.unique(fixed["pixel"])) != len(fixed["pixel"]):
            raise AssertionError(f"angle {angle}: a pixel belongs to two strips")

        # pixels that only one model updates are left out
        in_fixed = np.zeros(PIXELS, dtype=bool)
        in_fixed[fixed["pixel"]] = True
        in_real = np.zeros(PIXELS, dtype=bool)
        in_real[real["pixel"]] = True
        excluded |= in_fixed != in_real
        both = in_fixed & in_real

        # gather both models on one pixel index
        keep = np.flatnonzero(both)
        fixed_at = np.zeros(PIXELS, dtype=np.int64)
        fixed_at[fixed["pixel"]] = np.arange(len(fixed["pixel"]))
        real_at = np.zeros(PIXELS, dtype=np.int64)
        real_at[real["pixel"]] = np.arange(len(real["pixel"]))
        fixed_index = fixed_at[keep]
        real_index = real_at[keep]
        fixed_strip = fixed["strip"][fixed_index]
        real_strip = real["strip"][real_index]

        # measured geometric errors where both pick the same strip
        same = fixed_strip == real_strip
        for side in ("left", "right"):
            depth_error = np.abs(fixed[f"r_{side}"][fixed_index] / 65536.0 - real[f"r_{side}"][real_index])[same]
            distance_error = np.abs(fixed[f"n_{side}"][fixed_index] / 256.0 - real[f"d_{side}"][real_index])[same]
            depth_seen = max(depth_seen, float(depth_error.max(initial=0.0)))
            distance_seen = max(distance_seen, float(distance_error.max(initial=0.0)))

        # slope along the rays and step across them
        slope = np.maximum.reduce([
            local_slope(lines, angle, fixed_strip - 1, fixed["r_left"][fixed_index] / 65536.0),
            local_slope(lines, angle, fixed_strip, fixed["r_right"][fixed_index] / 65536.0),
            local_slope(lines, angle, real_strip - 1, real["r_left"][real_index]),
            local_slope(lines, angle, real_strip, real["r_right"][real_index]),
        ])
        across = np.maximum(np.abs(real["v_right"][real_index] - real["v_left"][real_index]),
                            np.abs(fixed["v_right"][fixed_index] - fixed["v_left"][fixed_index]) / 16.0)
        fixed_width = (fixed["n_left"][fixed_index] - fixed["n_right"][fixed_index]) / 256.0
        width = np.minimum(real["width"][real_index], fixed_width)
        taper = tables.taper.astype(np.int64)
        fixed_taper_step = np.abs(taper[fixed_strip] - taper[fixed_strip - 1]) / 256.0
        taper_step = np.maximum(real["taper_step"][real_index], fixed_taper_step)

        # propagate through the arithmetic
        fraction_error = 1.0 / 256 + limits.distance / width
        value_error = 1.0 / 32 + slope * (limits.depth + 1.0 / 16) + across * fraction_error
        taper_error = 1.0 / 256 + taper_step * fraction_error
        weight = geometry.weight[angle] / 256.0
        product_error = 1.0 / 512 + weight * taper_error
        q_error = 1.0 / 64 + fixed["tw"][fixed_index] / 256.0 * value_error + real["v"][real_index] * product_error
        bound[keep] += gain * q_error
        contribution[keep] += real["c"][real_index]

    bound += contribution * abs(gain - 1.0 / total_weight)
    return bound.reshape(HEIGHT, WIDTH), excluded.reshape(HEIGHT, WIDTH), depth_seen, distance_seen


def worst_case(geometry, tables, limits):
    """Bound for any data: full-scale steps along and across every ray at the narrowest strip."""
    narrowest = np.inf
    zero = np.zeros((geometry.angles, geometry.lines, SAMPLES), np.uint8)
    for angle in range(geometry.angles):
        detail = angle_detail(tables, angle, zero)
        if len(detail["n_left"]):
            narrowest = min(narrowest, float((detail["n_left"] - detail["n_right"]).min()) / 256.0)
    taper_step = float(np.abs(np.diff(geometry.taper)).max(initial=0.0))
    fraction_error = 1.0 / 256 + limits.distance / narrowest
    value_error = 1.0 / 32 + 255 * (limits.depth + 1.0 / 16) + 255 * fraction_error
    gain = tables.gain / 32768.0
    total = 0.0
    for angle in range(geometry.angles):
        weight = geometry.weight[angle] / 256.0
        product_error = 1.0 / 512 + weight * (1.0 / 256 + taper_step * fraction_error)
        total += 1.0 / 64 + (weight + 1.0 / 512) * value_error + 255 * product_error
    total_weight = geometry.weight.sum() / 256.0
    return 0.5 + gain * total + 255 * total_weight * abs(gain - 1.0 / total_weight), narrowest


def check_configuration(name, spec, scene, seed, set_index, report):
    geometry = build_geometry(name, spec)
    tables = make_tables(geometry)

    # The bound propagates one weight and one gain per angle, so it does not cover curve mode
    if tables.curve_mode:
        report(f"  {name}: curve mode, which this bound does not cover; FAIL")
        return False
    lines = synthesize_set(geometry, scene, seed, set_index)
    limits = geometry_bound(geometry, tables)

    fixed_out = compound_frame(tables, lines).astype(float)
    real_out = float_frame(geometry, lines)
    bound, excluded, depth_seen, distance_seen = pixel_bound(geometry, tables, lines, limits)
    error = np.abs(fixed_out - real_out)
    checked = ~excluded
    ratio = np.where(checked, error / bound, 0.0)
    breaches = int(np.count_nonzero(ratio > 1.0))
    geometric_ok = depth_seen <= limits.depth and distance_seen <= limits.distance
    global_bound, narrowest = worst_case(geometry, tables, limits)

    report(f"  {name}: reach {limits.reach:.1f} px, depth error {depth_seen:.4f} of {limits.depth:.4f} samples, "
           f"distance error {distance_seen:.4f} of {limits.distance:.4f} px")
    report(f"  {name}: error max {error[checked].max():.2f}, 99.9% {np.percentile(error[checked], 99.9):.2f}, "
           f"mean {error[checked].mean():.3f} LSB; bound max {bound[checked].max():.2f}, "
           f"median {np.median(bound[checked]):.2f}; largest error/bound {ratio.max():.3f}; "
           f"{int(excluded.sum())} pixels left out")
    report(f"  {name}: any-data bound {global_bound:.1f} LSB at the narrowest strip of {narrowest:.3f} px; "
           f"{'PASS' if breaches == 0 and geometric_ok else 'FAIL'} ({breaches} pixels over the bound)")
    return breaches == 0 and geometric_ok


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m straiten_model.bound",
                                     description="Compare the fixed-point frame with the floating-point frame "
                                                 "of every configuration of a case against the error bound.")
    parser.add_argument("--case", required=True, nargs="+", help="case descriptions (JSON)")
    args = parser.parse_args(argv)

    passed = failed = 0
    for path in args.case:
        case = json.loads(Path(path).read_text())
        print(f"case {case['name']}", flush=True)
        for name, spec in case["configurations"].items():
            if spec.get("beyond_limit"):
                print(f"  {name}: beyond the tilt limit, not compounded", flush=True)
                continue
            ok = check_configuration(name, spec, case["scene"], int(case.get("seed", 1)), 1,
                                     lambda text: print(text, flush=True))
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
