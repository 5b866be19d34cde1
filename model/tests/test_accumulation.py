# Accumulation and normalization

import math

import numpy as np
import pytest

from straiten_model import fixed, geometry
from spec_arithmetic import (ACCUMULATOR_LIMIT, HEIGHT, WIDTH, Configuration, angle_rays, compound, from_model_tables,
                             normalize, reference_linear_ray, strip_pixels, to_model_tables, usual_gain)

FULL_SCALE_Q = 8160
TILT_LIMIT = math.degrees(math.atan(0.5))

FRAMES = {
    "linear-16-uneven-weights": ({"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0,
                                          "weights": [128, 192, 256, 192, 128]}, None),
    "convex-16-n9": ({"geometry": "convex", "lines": 16, "angles": 9, "span": 6.5}, None),
    "linear-24-n11-tilt-limit": ({"geometry": "linear", "lines": 24, "angles": 11,
                                                        "span": TILT_LIMIT}, None),
    "convex-16-gain-65535": ({"geometry": "convex", "lines": 16, "angles": 5, "span": 6.5}, 65535),
    "linear-192-tilt-limit": ({"geometry": "linear", "angles": 5, "span": TILT_LIMIT}, None),
}

# S, G and expected output
NORMALIZE_CASES = [
    (0, 65535, 0),
    (15, 32768, 0),
    (16, 32768, 1),
    (48, 32768, 2),
    (80, 32768, 3),
    (5, 1 << 19, 3),
    (8143, 32768, 254),
    (8144, 32768, 255),
    (8175, 32768, 255),
    (8176, 32768, 255),
    (5 * FULL_SCALE_Q, 6554, 255),
    (11 * FULL_SCALE_Q, 2979, 255),
    (ACCUMULATOR_LIMIT, 65535, 255),
    (4 * FULL_SCALE_Q, 6554, 204),
]


def full_scale_configuration(angles, lines):
    first = (192 - lines) // 2
    steering = [math.radians(-12.0 + 24.0 * a / (angles - 1)) for a in range(angles)]
    return Configuration(
        angles=angles, lines=lines, pitch=8192, gain=usual_gain([256] * angles),
        cos=[round(16384 * math.cos(theta)) for theta in steering],
        sin=[round(16384 * math.sin(theta)) for theta in steering], weight=[256] * angles,
        origin_x=[round(256 * reference_linear_ray(first + u)[0]) for u in range(lines)],
        origin_z=[0] * lines, direction_x=[0] * lines, direction_z=[16384] * lines, taper=[256] * lines)


def test_full_scale_sum_stays_in_18_bits():
    configuration = full_scale_configuration(11, 32)
    lines = np.full((11, 32, 640), 255, dtype=np.uint8)

    # count the angles that reach each pixel with both rays valid
    samples = lines.tolist()
    coverage = [0] * (WIDTH * HEIGHT)
    for angle in range(configuration.angles):
        rays = angle_rays(configuration, angle)
        for strip in range(1, configuration.lines):
            for pixel in strip_pixels(configuration, angle, rays, strip, samples):
                if pixel.valid:
                    assert pixel.q == FULL_SCALE_Q
                    coverage[pixel.z * WIDTH + pixel.x] += 1
    assert max(coverage) == 11

    # compare the model's accumulator
    total = fixed.compound(to_model_tables(fixed.Tables, configuration), lines)
    assert int(total.max()) <= ACCUMULATOR_LIMIT
    assert total.ravel().tolist() == [FULL_SCALE_Q * count for count in coverage]

    # check the normalized frame
    frame = fixed.compound_frame(to_model_tables(fixed.Tables, configuration), lines).ravel().tolist()
    assert frame == [normalize(FULL_SCALE_Q * count, configuration.gain) for count in coverage]
    assert max(frame) == 255


@pytest.mark.parametrize("total, gain, expected", NORMALIZE_CASES)
def test_normalize(total, gain, expected):
    assert normalize(total, gain) == expected
    assert int(fixed.normalize(np.array([total], dtype=np.int64), gain)[0]) == expected


@pytest.mark.parametrize("name", FRAMES)
def test_frame_matches(name):
    spec, gain = FRAMES[name]
    tables = geometry.make_tables(geometry.build_geometry(name, spec))
    if gain is not None:
        tables.gain = gain
    configuration = from_model_tables(tables)
    lines = np.random.default_rng(sum(map(ord, name))).integers(0, 256, (tables.angles, tables.lines, 640),
                                                                dtype=np.uint8)

    # compare the accumulator, then the output
    expected = compound(configuration, lines.tolist())
    total = fixed.compound(tables, lines).ravel().tolist()
    differ = [n for n, (a, b) in enumerate(zip(total, expected)) if a != b]
    assert not differ, f"{len(differ)} pixels of S differ, first at x = {differ[0] % WIDTH}, z = {differ[0] // WIDTH}"
    assert max(expected) <= ACCUMULATOR_LIMIT

    frame = fixed.compound_frame(tables, lines).ravel().tolist()
    assert frame == [normalize(value, configuration.gain) for value in expected]
    if gain == 65535:
        assert frame.count(255) > 1000
