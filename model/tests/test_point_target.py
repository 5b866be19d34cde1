# Point target placement

import math

import numpy as np
import pytest

from straiten_model import fixed, geometry, scene
from spec_arithmetic import along_ray, reference_convex_ray, reference_linear_ray

SAMPLES_PER_PIXEL = 2.0

# probe, element, range along the element's unsteered ray and lateral offset from it, in pixels
TARGETS = {
    "linear": ({"geometry": "linear", "lines": 64, "angles": 5, "span": 12.0}, 96, 150.3, 0.7),
    "convex": ({"geometry": "convex", "lines": 64, "angles": 9, "span": 6.5}, 100, 180.0, 0.0),
}


def probe_ray(kind, element):
    return reference_linear_ray(element) if kind == "linear" else reference_convex_ray(element)


def target_position(kind, element, target_range, offset):
    origin_x, origin_z, lean = probe_ray(kind, element)
    x = origin_x + target_range * math.sin(lean) + offset * math.cos(lean)
    z = origin_z + target_range * math.cos(lean) - offset * math.sin(lean)
    return x, z


@pytest.mark.parametrize("kind", TARGETS)
def test_point_target(kind):
    spec, element, target_range, offset = TARGETS[kind]
    target_x, target_z = target_position(kind, element, target_range, offset)
    probe = geometry.build_geometry(kind, spec)
    tables = geometry.make_tables(probe)
    lines = scene.synthesize_set(probe, {"kind": "points", "targets": [[target_x, target_z]]}, 5, 0)

    # check the echo peak on each ray near the target
    first = (192 - spec["lines"]) // 2
    for angle, theta in enumerate(np.linspace(-spec["span"], spec["span"], spec["angles"])):
        checked = 0
        for u in range(spec["lines"]):
            origin_x, origin_z, lean = probe_ray(kind, first + u)
            axial, lateral = along_ray(origin_x, origin_z, lean + math.radians(theta), target_x, target_z)
            if abs(lateral) <= 2.0:
                peak = int(np.argmax(lines[angle, u]))
                assert abs(peak - axial * SAMPLES_PER_PIXEL) <= 1.0, f"angle {angle}, ray {u}: peak at {peak}"
                checked += 1
        assert checked, f"angle {angle}: no ray passes within two pixels of the target"

    # find the brightest output pixel
    frame = fixed.compound_frame(tables, lines)
    z, x = np.unravel_index(int(np.argmax(frame)), frame.shape)
    assert abs(x - target_x) <= 1.0 and abs(z - target_z) <= 1.0, (
        f"brightest pixel ({x}, {z}), target ({target_x:.2f}, {target_z:.2f})")
