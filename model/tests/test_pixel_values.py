# Per-pixel interpolation and weighting

import random

import numpy as np
import pytest

from straiten_model import fixed
from spec_arithmetic import (LAST_VALID_INDEX, WIDTH, Configuration, angle_rays, compound, strip_pixels,
                             to_model_tables)

DETAIL_FIELDS = ("strip", "r_left", "r_right", "n_left", "n_right", "f", "v_left", "v_right", "v", "t", "tw", "q")

# Rays are placed so that one strip meets each edge: ray 0 runs down column 10 (d = 0), ray 1 leans by
# one unit so that d = -1 at (13, 0), ray 2 reaches sample 638 with fr = 15 on the last row, ray 3 reaches
# sample 639 there, and ray 4 starts on row 5 so that the rows above it have negative depth.
EDGE_RAYS = [
    (2560, 0, 0, 16384, 40),
    (3328, -32, 1, 16384, 256),
    (4452, -120, 0, 16384, 131),
    (5120, -128, 0, 16384, 200),
    (6144, 1280, 0, 16384, 77),
    (7000, 300, 900, 16359, 256),
    (8200, -900, 1300, 16332, 9),
]
EDGE_WEIGHT = 201

EDGES = {
    "pixel on its left ray": lambda p, c: p.d_left == 0,
    "d_right = -1": lambda p, c: p.d_right == -1,
    "f = 0": lambda p, c: p.f == 0,
    "f = 255": lambda p, c: p.f == 255,
    "sample 638 used": lambda p, c: p.valid and LAST_VALID_INDEX in (p.index_left, p.index_right),
    "sample 639 skipped": lambda p, c: not p.valid and 639 in (p.index_left, p.index_right),
    "negative depth skipped": lambda p, c: not p.valid and min(p.index_left, p.index_right) < 0,
    "v tie": lambda p, c: p.valid and (p.v_left * 256 + (p.v_right - p.v_left) * p.f) % 256 == 128,
    "v tie on a falling step": lambda p, c: p.valid and p.v_right < p.v_left
    and (p.v_left * 256 + (p.v_right - p.v_left) * p.f) % 256 == 128,
    "t tie": lambda p, c: p.valid and (c.taper[p.strip - 1] * 256
                                       + (c.taper[p.strip] - c.taper[p.strip - 1]) * p.f) % 256 == 128,
    "tw tie": lambda p, c: p.valid and (p.t * EDGE_WEIGHT) % 256 == 128,
    "q tie": lambda p, c: p.valid and (p.v * p.tw) % 128 == 64,
}


def edge_configuration():
    return Configuration(
        angles=1, lines=len(EDGE_RAYS), pitch=8192, gain=32768, cos=[16384], sin=[0], weight=[EDGE_WEIGHT],
        origin_x=[ray[0] for ray in EDGE_RAYS], origin_z=[ray[1] for ray in EDGE_RAYS],
        direction_x=[ray[2] for ray in EDGE_RAYS], direction_z=[ray[3] for ray in EDGE_RAYS],
        taper=[ray[4] for ray in EDGE_RAYS])


def edge_lines():
    generator = random.Random(638)
    lines = np.array([[[generator.randrange(256) for _ in range(640)] for _ in EDGE_RAYS]], dtype=np.uint8)

    # keep the last two samples apart so that a read of sample 639 changes the result
    lines[0, :, 638] = 17
    lines[0, :, 639] = 230
    return lines


@pytest.fixture(scope="module")
def edge_pixels():
    configuration = edge_configuration()
    lines = edge_lines()
    rays = angle_rays(configuration, 0)
    samples = lines.tolist()
    pixels = []
    for strip in range(1, configuration.lines):
        pixels.extend(strip_pixels(configuration, 0, rays, strip, samples))
    return configuration, lines, pixels


def test_evaluator_literals(edge_pixels):
    _, _, pixels = edge_pixels
    by_position = {(p.x, p.z): p for p in pixels}

    # check the floor of d = -1 at (13, 0)
    corner = by_position[(13, 0)]
    assert (corner.strip, corner.d_right, corner.n_right, corner.n_left, corner.f) == (1, -1, -1, 768, 255)

    # check f = 0 on ray 0
    assert (by_position[(10, 100)].d_left, by_position[(10, 100)].f) == (0, 0)

    # check samples 638 and 639 on the last row
    bottom = by_position[(17, 319)]
    assert (bottom.strip, bottom.index_right, bottom.fraction_right, bottom.valid) == (2, 638, 15, True)
    assert bottom.v_right == 17 * 16 + (230 - 17) * 15
    assert not by_position[(19, 319)].valid and by_position[(19, 319)].index_right == 639


def test_edges_are_reached(edge_pixels):
    configuration, _, pixels = edge_pixels
    missing = [name for name, predicate in EDGES.items()
               if not any(predicate(pixel, configuration) for pixel in pixels)]
    assert not missing, f"no pixel reaches {missing}"


def test_pixel_values_match(edge_pixels):
    configuration, lines, pixels = edge_pixels
    tables = to_model_tables(fixed.Tables, configuration)
    detail = fixed.angle_detail(tables, 0, lines)
    position = {int(pixel): n for n, pixel in enumerate(detail["pixel"])}

    # match the valid member pixels
    valid = {p.z * WIDTH + p.x: p for p in pixels if p.valid}
    assert set(position) == set(valid), (
        f"model only {sorted(set(position) - set(valid))[:5]}, evaluator only {sorted(set(valid) - set(position))[:5]}")

    mismatches = []
    for pixel, expected in valid.items():
        for field in DETAIL_FIELDS:
            if int(detail[field][position[pixel]]) != getattr(expected, field):
                mismatches.append((expected.x, expected.z, field, int(detail[field][position[pixel]]),
                                   getattr(expected, field)))
    assert not mismatches, f"{len(mismatches)} mismatches (x, z, field, model, expected), first {mismatches[:5]}"


def test_single_angle_sum_is_q(edge_pixels):
    configuration, lines, _ = edge_pixels
    tables = to_model_tables(fixed.Tables, configuration)
    expected = compound(configuration, lines.tolist())
    total = fixed.compound(tables, lines).ravel().tolist()
    differ = [n for n, (a, b) in enumerate(zip(total, expected)) if a != b]
    assert not differ, f"{len(differ)} pixels differ, first at x = {differ[0] % WIDTH}, z = {differ[0] // WIDTH}"
