# Strip setup quantities

import math
import random

import pytest

from straiten_model import fixed
from spec_arithmetic import Configuration, rotate, setup_ray, to_model_tables, within_tilt

FIELDS = ("exr", "ezr", "rx", "rz", "dx", "dz", "r0", "d0")
SHIFTS = {"ex": 14, "ez": 14, "rx": 10, "rz": 10, "r0": 8, "d0": 8}

# Each ray lands exactly on one half before the listed shifts (sign of the sum in brackets).
HAND_PICKED = [
    ("reference-linear", 45184, 0, 0, 16384, 16384, 0, 8192, []),
    ("reference-linear-tilt-limit", 45184, 0, 0, 16384, 14654, 7327, 8192, []),
    ("negative-ex-rx-r0-ties", 38408, 1000, -5604, 15396, 16326, 1382, 7680,
     [("ex", -1), ("rx", -1), ("r0", -1)]),
    ("positive-d0-tie", 38404, 1000, -5604, 15396, 16326, 1382, 7680, [("ex", -1), ("rx", -1), ("d0", 1)]),
    ("positive-ex-rx-rz-r0-ties", 38432, 0, -1160, 16343, 16330, 1328, 7680,
     [("ex", 1), ("rx", 1), ("rz", 1), ("r0", 1)]),
    ("negative-d0-r0-ties-left-of-grid", -5088, 0, -1160, 16343, 16330, 1328, 7680,
     [("ex", 1), ("rx", 1), ("rz", 1), ("r0", -1), ("d0", -1)]),
    ("ez-tie", 38400, -5000, -5592, 15400, 16346, 1114, 7680, [("ez", 1), ("d0", 1)]),
]


def pre_shift_sums(ox, oz, ex, ez, c, s, pitch):
    ray = setup_ray(ox, oz, ex, ez, c, s, pitch)
    return {
        "ex": ex * c + ez * s,
        "ez": ez * c - ex * s,
        "rx": ray.exr * pitch,
        "rz": ray.ezr * pitch,
        "r0": ox * ray.rx + oz * ray.rz,
        "d0": ox * ray.dx + oz * ray.dz,
    }


def single_ray_tables(ox, oz, ex, ez, c, s, pitch):
    configuration = Configuration(
        angles=1, lines=2, pitch=pitch, gain=32768, cos=[c], sin=[s], weight=[256],
        origin_x=[ox, ox], origin_z=[oz, oz], direction_x=[ex, ex], direction_z=[ez, ez], taper=[256, 256])
    return to_model_tables(fixed.Tables, configuration)


def test_evaluator_literals():
    assert rotate(0, 16384, 14654, 7327) == (7327, 14654)
    assert within_tilt(7327, 14654)
    assert not within_tilt(*rotate(0, 16384, 14654, 7328))

    # check ties that round up to -4285 and -32137
    ray = setup_ray(38408, 1000, -5604, 15396, 16326, 1382, 7680)
    assert (ray.exr, ray.rx, ray.r0) == (-4285, -32137, 4358253)
    ray = setup_ray(-5088, 0, -1160, 16343, 16330, 1328, 7680)
    assert (ray.exr, ray.rx, ray.rz, ray.d0) == (169, 1268, 122873, 1302448)


@pytest.mark.parametrize("ox, oz, ex, ez, c, s, pitch, edges", [case[1:] for case in HAND_PICKED],
                         ids=[case[0] for case in HAND_PICKED])
def test_hand_picked_ray(ox, oz, ex, ez, c, s, pitch, edges):
    sums = pre_shift_sums(ox, oz, ex, ez, c, s, pitch)
    for quantity, sign in edges:
        half = 1 << (SHIFTS[quantity] - 1)
        assert sums[quantity] % (2 * half) == half and sums[quantity] * sign > 0, f"{quantity} is not on its tie"

    expected = setup_ray(ox, oz, ex, ez, c, s, pitch)
    setup = fixed.setup_rays(single_ray_tables(ox, oz, ex, ez, c, s, pitch), 0)
    for field in FIELDS:
        assert int(getattr(setup, field)[0]) == getattr(expected, field), field


def test_setup_sweep():
    generator = random.Random(1)
    angles, lines = 11, 192
    cos, sin = [], []
    for _ in range(angles):
        theta = math.radians(generator.uniform(-12.0, 12.0))
        cos.append(round(16384 * math.cos(theta)))
        sin.append(round(16384 * math.sin(theta)))

    # draw rays over the whole s11.8 origin range
    origin_x, origin_z, direction_x, direction_z = [], [], [], []
    for _ in range(lines):
        lean = math.radians(generator.uniform(-14.0, 14.0))
        origin_x.append(generator.randrange(-(1 << 19), 1 << 19))
        origin_z.append(generator.randrange(-(1 << 19), 1 << 19))
        direction_x.append(round(16384 * math.sin(lean)))
        direction_z.append(round(16384 * math.cos(lean)))
    pitch = generator.randrange(1, 1 << 16)

    configuration = Configuration(
        angles=angles, lines=lines, pitch=pitch, gain=32768, cos=cos, sin=sin, weight=[256] * angles,
        origin_x=origin_x, origin_z=origin_z, direction_x=direction_x, direction_z=direction_z,
        taper=[256] * lines)
    tables = to_model_tables(fixed.Tables, configuration)

    # compare every quantity of every ray
    mismatches = []
    for angle in range(angles):
        setup = fixed.setup_rays(tables, angle)
        for u in range(lines):
            expected = configuration.ray(angle, u)
            for field in FIELDS:
                if int(getattr(setup, field)[u]) != getattr(expected, field):
                    mismatches.append((angle, u, field))
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:5]}"
