# Tables generator

import math

import numpy as np
import pytest

from straiten_model import fixed, geometry
from spec_arithmetic import (STRIPES, Configuration, LaneGeometryError, angle_rays, distance_grid,
                             from_model_tables, reference_convex_ray, reference_linear_ray, release_positions,
                             rotate, to_model_tables, usual_gain, within_tilt)
from spec_arithmetic import commit_reason as spec_commit_reason

TILT_LIMIT = math.degrees(math.atan(0.5))

RELEASE_GEOMETRIES = {
    "linear-16": {"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0},
    "convex-16": {"geometry": "convex", "lines": 16, "angles": 9, "span": 6.5},
    "linear-192-tilt-limit": {"geometry": "linear", "angles": 5, "span": TILT_LIMIT},
    "convex-192-reference": {"geometry": "convex", "angles": 9, "span": 6.5},
    "linear-40-off-centre": {"geometry": "linear", "lines": 40, "first_line": 10, "angles": 7,
                                    "span": 20.0},
}

WEIGHT_SETS = [
    [256] * 5,
    [128, 192, 256, 192, 128],
    [256] * 11,
    [200, 100, 50, 100, 200],
    [26, 26, 26, 26, 25],
]


def tables_for(spec, **options):
    return geometry.make_tables(geometry.build_geometry("tables", spec), **options)


def steering_degrees(count, span):
    return [-span + 2.0 * span * a / (count - 1) for a in range(count)]


def assert_nearest(table, real, scale, what):
    error = max(abs(int(value) - x * scale) for value, x in zip(table, real))
    assert error <= 0.5 + 1e-6, f"{what}: {error:.3f} LSB from the nearest code"


def test_linear_rays_follow_the_probe():
    tables = tables_for({"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0})
    first = (192 - 16) // 2
    assert list(tables.origin_x) == [round(256 * reference_linear_ray(first + u)[0]) for u in range(16)]
    assert set(tables.origin_z) == {0} and set(tables.direction_x) == {0} and set(tables.direction_z) == {16384}
    assert tables.pitch == 8192

    # check the rotation codes
    steering = [math.radians(theta) for theta in steering_degrees(5, 12.0)]
    assert_nearest(tables.cos, [math.cos(theta) for theta in steering], 16384, "cos")
    assert_nearest(tables.sin, [math.sin(theta) for theta in steering], 16384, "sin")


def test_convex_rays_follow_the_probe():
    tables = tables_for({"geometry": "convex", "angles": 9, "span": 6.5})
    rays = [reference_convex_ray(u) for u in range(192)]
    assert_nearest(tables.origin_x, [ray[0] for ray in rays], 256, "ox")
    assert_nearest(tables.origin_z, [ray[1] for ray in rays], 256, "oz")
    assert_nearest(tables.direction_x, [math.sin(ray[2]) for ray in rays], 16384, "ex")
    assert_nearest(tables.direction_z, [math.cos(ray[2]) for ray in rays], 16384, "ez")


@pytest.mark.parametrize("name", RELEASE_GEOMETRIES)
def test_release_positions(name):
    tables = tables_for(RELEASE_GEOMETRIES[name])
    configuration = from_model_tables(tables)

    last = release_positions(configuration)
    for stripe in range(STRIPES):
        if last[stripe] is None:
            assert 0 <= configuration.release[stripe] <= configuration.lines - 1, f"stripe {stripe}"
        else:
            assert configuration.release[stripe] == last[stripe], f"stripe {stripe}"


def test_strip_reach_at_the_tilt_limit():
    configuration = from_model_tables(tables_for(RELEASE_GEOMETRIES["linear-192-tilt-limit"]))

    # check the reach of the outer strips
    def columns(strip):
        found = []
        for angle in range(configuration.angles):
            rays = configuration.rays(angle)
            member = (distance_grid(rays[strip - 1]) >= 0) & (distance_grid(rays[strip]) < 0)
            found.extend(np.flatnonzero(member.any(axis=0)).tolist())
        return min(found), max(found)

    assert columns(1)[1] == 161
    assert columns(190)[0] == 219


def test_commit_at_the_tilt_limit():
    tables = tables_for({"geometry": "linear", "angles": 5, "span": TILT_LIMIT})
    assert geometry.commit_reason(tables) == 0
    assert rotate(0, 16384, int(tables.cos[-1]), int(tables.sin[-1])) == (7327, 14654)

    convex = tables_for({"geometry": "convex", "angles": 5, "span": 6.5, "sector": 20.0})
    assert geometry.commit_reason(convex) == 0


@pytest.mark.parametrize("spec", [
    {"geometry": "linear", "angles": 5, "span": 26.6},
    {"geometry": "linear", "angles": 5, "steering": [-26.57, -10.0, 0.0, 10.0, 20.0]},
    {"geometry": "convex", "angles": 5, "span": 6.6, "sector": 20.0},
], ids=["linear-26.6", "linear-minus-26.57", "convex-20-plus-6.6"])
def test_commit_rejects_beyond_the_tilt_limit(spec):
    with pytest.raises(fixed.GeometryError):
        tables_for(spec)

    tables = tables_for(spec, allow_beyond_limit=True)
    assert geometry.commit_reason(tables) == 6

    # check the outer rays with the evaluator
    configuration = from_model_tables(tables)
    outer = [configuration.ray(angle, u) for angle in range(configuration.angles) for u in (0, configuration.lines - 1)]
    assert not all(within_tilt(ray.exr, ray.ezr) for ray in outer)


def plain_configuration(angles=5, lines=8):
    return Configuration(
        angles=angles, lines=lines, pitch=8192, gain=usual_gain([256] * angles), cos=[16384] * angles,
        sin=[0] * angles, weight=[256] * angles, origin_x=[256 * (180 + 3 * u) for u in range(lines)],
        origin_z=[0] * lines, direction_x=[0] * lines, direction_z=[16384] * lines, taper=[256] * lines,
        release=[0] * STRIPES)


def test_middle_ray_beyond_the_limit_aborts_at_setup():
    configuration = plain_configuration()
    configuration.direction_x[4], configuration.direction_z[4] = 8192, 14189
    tables = to_model_tables(fixed.Tables, configuration)

    # Commit checks only the outer rays, and the lane must catch the middle one at setup.
    assert geometry.commit_reason(tables) == 0
    with pytest.raises(LaneGeometryError):
        angle_rays(configuration, 0)
    with pytest.raises(fixed.GeometryError):
        fixed.compound(tables, np.zeros((5, 8, 640), dtype=np.uint8))


def with_change(change):
    configuration = plain_configuration()
    change(configuration)
    return configuration


def tilt_first_ray(configuration):
    configuration.direction_x[0], configuration.direction_z[0] = 8192, 14189


COMMIT_CASES = [
    ("valid", plain_configuration(), 0),
    ("n-4", plain_configuration(angles=4), 1),
    ("n-12", plain_configuration(angles=12), 1),
    ("u-1", plain_configuration(lines=1), 2),
    ("u-193", plain_configuration(lines=193), 2),
    ("p-0", with_change(lambda c: setattr(c, "pitch", 0)), 3),
    ("weight-257", with_change(lambda c: c.weight.__setitem__(2, 257)), 4),
    ("taper-257", with_change(lambda c: c.taper.__setitem__(7, 257)), 4),
    ("release-u", with_change(lambda c: c.release.__setitem__(11, 8)), 5),
    ("first-ray-tilt", with_change(tilt_first_ray), 6),
    ("pa-first-65", with_change(lambda c: setattr(c, "pa_first", 65)), 8),
    ("p-0-and-tilt", with_change(lambda c: (setattr(c, "pitch", 0), tilt_first_ray(c))), 3),
    ("taper-257-and-release-u", with_change(lambda c: (c.taper.__setitem__(0, 257), c.release.__setitem__(0, 9))), 4),
]


@pytest.mark.parametrize("configuration, reason", [case[1:] for case in COMMIT_CASES],
                         ids=[case[0] for case in COMMIT_CASES])
def test_commit_reason(configuration, reason):
    assert spec_commit_reason(configuration) == reason
    assert geometry.commit_reason(to_model_tables(fixed.Tables, configuration)) == reason


@pytest.mark.parametrize("lines", [16, 64, 192])
def test_tapers(lines):
    taper = [int(value) for value in tables_for({"geometry": "linear", "lines": lines, "angles": 5}).taper]
    middle = lines // 2
    assert all(0 <= value <= 256 for value in taper)
    assert taper == taper[::-1]
    assert taper[:middle] == sorted(taper[:middle])
    assert taper[0] < taper[middle]
    if lines == 192:
        assert taper[middle] == 256


@pytest.mark.parametrize("weights", WEIGHT_SETS, ids=[f"sum-{sum(weights)}" for weights in WEIGHT_SETS])
def test_gain(weights):
    spec = {"geometry": "linear", "lines": 16, "angles": len(weights), "span": 12.0, "weights": weights}
    tables = tables_for(spec)
    assert tables.gain == usual_gain(weights)
    assert list(tables.weight) == weights


def test_gain_beyond_u1_15_is_refused():
    # Refuse a gain of 2^23 / 128 = 65,536, which does not fit the 16 bits of G.
    spec = {"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0, "weights": [26, 26, 26, 25, 25]}
    with pytest.raises(ValueError):
        tables_for(spec)
