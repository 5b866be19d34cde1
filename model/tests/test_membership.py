# Pixel membership

import numpy as np
import pytest

from straiten_model import fixed, geometry
from spec_arithmetic import (HEIGHT, WIDTH, Configuration, angle_rays, distance_grid, first_column,
                             from_model_tables, membership_count, to_model_tables)

SMALL_GEOMETRIES = {
    "linear-16-n5": {"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0},
    "convex-16-n9": {"geometry": "convex", "lines": 16, "angles": 9, "span": 6.5},
    "linear-24-tilt-limit": {"geometry": "linear", "lines": 24, "angles": 5,
                                           "steering": [-26.56505117707799, -10.0, 0.0, 10.0, 26.56505117707799]},
}


def small_tables(spec):
    return geometry.make_tables(geometry.build_geometry("small", spec))


def brute_force_strip(configuration, angle):
    """Strip of every pixel (0 where none), from dL >= 0 and dR < 0 tested at every pixel."""
    rays = configuration.rays(angle)
    strip = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    previous = distance_grid(rays[0])
    for u in range(1, configuration.lines):
        current = distance_grid(rays[u])
        strip[(previous >= 0) & (current < 0)] = u
        previous = current
    return strip


def integer_column_configuration():
    # Place vertical rays on whole columns, so that every pixel of those columns has d = 0 exactly.
    columns = [100, 103, 106, 109]
    return Configuration(
        angles=1, lines=len(columns), pitch=8192, gain=32768, cos=[16384], sin=[0], weight=[256],
        origin_x=[256 * column for column in columns], origin_z=[0] * len(columns),
        direction_x=[0] * len(columns), direction_z=[16384] * len(columns), taper=[256] * len(columns))


@pytest.mark.parametrize("name", SMALL_GEOMETRIES)
def test_one_strip_per_angle(name):
    configuration = from_model_tables(small_tables(SMALL_GEOMETRIES[name]))
    for angle in range(configuration.angles):
        count = membership_count(configuration, angle)
        assert count.max() <= 1, f"angle {angle}: a pixel lies in {count.max()} strips"

        # check single coverage between the outer rays
        rays = configuration.rays(angle)
        between = (distance_grid(rays[0]) >= 0) & (distance_grid(rays[-1]) < 0)
        assert (count[between] == 1).all(), f"angle {angle}: {int((count[between] == 0).sum())} pixels unclaimed"
        assert (count[~between] == 0).all()


@pytest.mark.parametrize("name", SMALL_GEOMETRIES)
def test_row_spans_match_brute_force(name):
    configuration = from_model_tables(small_tables(SMALL_GEOMETRIES[name]))
    for angle in range(configuration.angles):
        strip = brute_force_strip(configuration, angle)
        rays = angle_rays(configuration, angle)
        spans = np.zeros_like(strip)
        for u in range(1, configuration.lines):
            for z in range(HEIGHT):
                low = max(0, first_column(rays[u - 1], z))
                high = min(WIDTH, first_column(rays[u], z))
                spans[z, low:high] = u
        assert (spans == strip).all(), f"angle {angle}"


@pytest.mark.parametrize("name", SMALL_GEOMETRIES)
def test_model_strip_assignment(name):
    tables = small_tables(SMALL_GEOMETRIES[name])
    configuration = from_model_tables(tables)
    lines = np.full((configuration.angles, configuration.lines, 640), 100, dtype=np.uint8)
    for angle in range(configuration.angles):
        detail = fixed.angle_detail(tables, angle, lines)
        pixels = np.asarray(detail["pixel"])
        assert len(np.unique(pixels)) == len(pixels), f"angle {angle}: a pixel is updated twice"
        strip = brute_force_strip(configuration, angle).ravel()
        assert (np.asarray(detail["strip"]) == strip[pixels]).all(), f"angle {angle}"


def test_pixel_on_a_ray_belongs_to_the_strip_on_its_right():
    configuration = integer_column_configuration()
    strip = brute_force_strip(configuration, 0)
    assert (strip[:, 103] == 2).all() and (strip[:, 106] == 3).all()
    assert (strip[:, 100] == 1).all() and (strip[:, 109] == 0).all()

    # check the model on the interior rays
    tables = to_model_tables(fixed.Tables, configuration)
    lines = np.full((1, configuration.lines, 640), 100, dtype=np.uint8)
    detail = fixed.angle_detail(tables, 0, lines)
    assigned = dict(zip((int(p) for p in detail["pixel"]), (int(s) for s in detail["strip"])))
    for column, expected in ((103, 2), (106, 3)):
        rows = [z for z in range(HEIGHT) if assigned.get(z * WIDTH + column) != expected]
        assert not rows, f"column {column}: rows {rows[:5]} not in strip {expected}"
