#!/usr/bin/env python3
"""Test vectors for the overlay converter testbench, written by the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from straiten_model.fixed import PA_LINES, SAMPLES  # noqa: E402
from straiten_model.geometry import build_geometry, make_tables  # noqa: E402
from straiten_model.scene import render_points, render_speckle, to_samples  # noqa: E402
from straiten_model.video import overlay_frame  # noqa: E402

POINTS = {"kind": "points", "targets": [[150.0, 80.0], [200.5, 141.0], [251.0, 212.5], [191.5, 300.0]],
          "noise": 4.0}
SPECKLE = {"kind": "speckle", "mean": 70.0}

# Name, configuration description, scene, seed and an optional ray to push beyond the tilt limit
CASES = [
    ("point_linear", {"geometry": "linear", "angles": 5}, POINTS, 11, None),
    ("speckle_convex", {"geometry": "convex", "angles": 9}, SPECKLE, 12, None),
    ("speckle_linear_short", {"geometry": "linear", "angles": 5, "lines": 100, "pa_first": 20,
                              "pa_samples_per_pixel": 3.0}, SPECKLE, 13, None),
    ("point_convex_tilt", {"geometry": "convex", "angles": 9}, POINTS, 14, 40),
    ("speckle_convex_narrow", {"geometry": "convex", "angles": 9, "lines": 12, "pa_first": 3}, SPECKLE, 15, None),
]


def raw_frame(geometry, scene, seed):
    """Raw PA samples along the table's own PA rays, uint8 [128, 640], zero beyond the last ray."""
    rng = np.random.default_rng(seed)
    rays = geometry.pa_rays() + (geometry.pa_pitch,)
    if scene["kind"] == "points":
        value = render_points(scene, 0, rng, *rays)
    else:
        value = render_speckle(scene, rng, *rays)
    return to_samples(value)


def words(data):
    """Little-endian 32-bit words of a byte array, one hex word a line."""
    packed = np.asarray(data, dtype=np.uint8).reshape(-1, 4).astype(np.uint32)
    value = packed[:, 0] | (packed[:, 1] << 8) | (packed[:, 2] << 16) | (packed[:, 3] << 24)
    return "".join(f"{int(word):08x}\n" for word in value)


def table_entries(tables):
    """Three table entries a ray position, as the sequencer stores them: ox, oz, then ex and ez."""
    lines = []
    for ray in range(192):
        if ray < tables.lines:
            ox = int(tables.origin_x[ray]) & 0xFFFFF
            oz = int(tables.origin_z[ray]) & 0xFFFFF
            direction = (int(tables.direction_x[ray]) & 0xFFFF) | ((int(tables.direction_z[ray]) & 0xFFFF) << 18)
        else:
            ox = oz = direction = 0
        lines += [f"{ox:09x}\n", f"{oz:09x}\n", f"{direction:09x}\n"]
    return "".join(lines)


def build(output):
    for name, spec, scene, seed, bent_ray in CASES:
        folder = output / name
        folder.mkdir(parents=True, exist_ok=True)
        geometry = build_geometry(name, spec)
        tables = make_tables(geometry)
        if bent_ray is not None:
            # lean one PA ray beyond 26.57 degrees, which the commit check does not see
            ray = tables.pa_first + bent_ray
            tables.direction_x[ray] = 7400
            tables.direction_z[ray] = 14600
        raw = raw_frame(geometry, scene, seed)
        overlay = overlay_frame(raw, tables)

        (folder / "rays.hex").write_text(table_entries(tables))
        (folder / "raw.hex").write_text(words(raw.reshape(-1)))
        refused = overlay is None
        if not refused:
            (folder / "overlay.hex").write_text(words(overlay.reshape(-1)))
        rays = min(tables.lines - tables.pa_first, PA_LINES)
        (folder / "plusargs.txt").write_text(
            f"+lines={tables.lines} +first={tables.pa_first} +pitch={tables.pa_pitch} +refuse={int(refused)}\n")
        lit = 0 if refused else int((overlay > 0).sum())
        print(f"vectors: {name}: {rays} PA rays, P_pa {tables.pa_pitch / 4096:.3f}, "
              f"{'refused' if refused else f'{lit} nonzero overlay pixels'}", flush=True)
    assert raw.shape == (PA_LINES, SAMPLES)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    args = parser.parse_args(argv)
    build(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
