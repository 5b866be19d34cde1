# PA overlay rules

import numpy as np

from straiten_model import fixed, geometry
from straiten_model.video import overlay_frame, pa_tables


def linear_tables(**spec):
    return geometry.make_tables(geometry.build_geometry("overlay", {"geometry": "linear", "angles": 5, **spec}))


def test_constant_frame_gives_rounded_value_on_the_pa_strips():
    tables = linear_tables()
    raw = np.full((fixed.PA_LINES, fixed.SAMPLES), 200, dtype=np.uint8)
    overlay = overlay_frame(raw, tables)

    # v = 200 * 16 everywhere both rays are valid, so the value is (3200 + 8) >> 4
    assert overlay.shape == (fixed.HEIGHT, fixed.WIDTH)
    assert set(np.unique(overlay)) == {0, 200}
    first = int(tables.origin_x[tables.pa_first]) / 256
    last = int(tables.origin_x[tables.pa_first + fixed.PA_LINES - 1]) / 256
    columns = np.flatnonzero(overlay[100])
    assert columns.min() == int(np.ceil(first)) and columns.max() == int(np.ceil(last)) - 1


def test_lines_beyond_the_last_pa_ray_are_not_used():
    tables = linear_tables(lines=100, pa_first=20)
    assert pa_tables(tables).lines == 80
    raw = np.zeros((fixed.PA_LINES, fixed.SAMPLES), dtype=np.uint8)
    raw[80:] = 255
    assert not overlay_frame(raw, tables).any()


def test_too_few_pa_rays_give_no_overlay():
    tables = linear_tables(lines=40, pa_first=39)
    raw = np.zeros((fixed.PA_LINES, fixed.SAMPLES), dtype=np.uint8)
    assert pa_tables(tables) is None
    assert overlay_frame(raw, tables) is None


def test_pa_ray_beyond_the_tilt_limit_gives_no_overlay():
    tables = linear_tables()
    raw = np.zeros((fixed.PA_LINES, fixed.SAMPLES), dtype=np.uint8)
    tables.direction_x[tables.pa_first + 40] = 7400
    tables.direction_z[tables.pa_first + 40] = 14600
    assert overlay_frame(raw, tables) is None
