# Depth-dependent weight and gain curves

import hashlib
import random

import numpy as np
import pytest

from straiten_model import fixed, geometry
from spec_arithmetic import (GAIN_CURVE, HEIGHT, SEGMENTS, WEIGHT_CURVE, Configuration, STRIPES, curve_values, frame,
                             from_model_tables, to_model_tables, usual_gain)
from spec_arithmetic import commit_reason as spec_commit_reason

UNUSED_ROWS = [505, 506, 507, 508, 509, 510, 511]
WEIGHT_BITS = WEIGHT_CURVE["accumulator_bits"]
GAIN_BITS = GAIN_CURVE["accumulator_bits"]


def flat_curve(value, slope=0):
    """One segment from row 0, the others beyond row 319."""
    return [[0, value, slope]] + [[row, 0, 0] for row in UNUSED_ROWS]


def model_weights(curve, bits=None):
    bits = fixed.WEIGHT_ACCUMULATOR_BITS if bits is None else bits
    return fixed.step_curve(np.array(curve), bits, fixed.WEIGHT_LIMIT).tolist()


def model_gains(curve, bits=None):
    bits = fixed.GAIN_ACCUMULATOR_BITS if bits is None else bits
    return fixed.step_curve(np.array(curve), bits, fixed.GAIN_LIMIT).tolist()


def rounded(accumulator):
    return (accumulator + 128) >> 8


# loads and segment starts

LOAD_CURVE = [[0, 40000, 37], [17, 10000, -300], [40, 65536, 0], [41, 300, 1000], [100, 50000, -131072],
              [200, 131071, -50], [300, 0, 2000], [319, 12345, 99999]]


def test_load_at_row_0_and_every_start_row():
    values = model_weights(LOAD_CURVE)
    assert values == curve_values(LOAD_CURVE, **WEIGHT_CURVE)

    # check each start row and the row before it
    for segment, (start, value, _) in enumerate(LOAD_CURVE):
        assert values[start] == min(256, max(0, rounded(value))), f"start of segment {segment}"
        if segment:
            previous_start, previous_value, previous_slope = LOAD_CURVE[segment - 1]
            before = previous_value + (start - 1 - previous_start) * previous_slope
            assert values[start - 1] == min(256, max(0, rounded(before))), f"end of segment {segment - 1}"


def test_segment_steps_its_slope():
    values = model_weights([[0, 256 * 100, 256 * 3], [10, 256 * 200, -256]] + [[row, 0, 0] for row in range(320, 326)])
    assert values[:10] == [100 + 3 * z for z in range(10)]
    assert values[10:210] == [200 - (z - 10) for z in range(10, 210)]
    assert values[210:] == [0] * 110


def test_segments_beyond_row_319_are_never_entered():
    inside = [[0, 256 * 50, 256], [100, 256 * 200, 0], [200, 256 * 256, -256]]
    quiet = inside + [[320, 0, 0], [400, 0, 0], [450, 0, 0], [500, 0, 0], [511, 0, 0]]
    loud = inside + [[320, 131071, 131071], [400, 77, -131072], [450, 1, 1], [500, 2, 2], [511, 3, 3]]
    assert model_weights(quiet) == model_weights(loud) == curve_values(loud, **WEIGHT_CURVE)
    assert model_weights(loud)[319] == 256 - 119

    # a segment that starts on row 319 is entered there
    last = inside + [[319, 256 * 7, 0], [400, 0, 0], [450, 0, 0], [500, 0, 0], [511, 0, 0]]
    assert model_weights(last)[318:] == [256 - 118, 7]


# steepest slopes and the accumulator widths

STEEP_WEIGHT = {
    "rising from the top": ([[0, (1 << 17) - 1, (1 << 17) - 1]], 320 * ((1 << 17) - 1)),
    "falling from zero": ([[0, 0, -(1 << 17)]], -319 * (1 << 17)),
}
STEEP_GAIN = {
    "rising from the top": ([[0, (1 << 24) - 1, (1 << 24) - 1]], 320 * ((1 << 24) - 1)),
    "falling from zero": ([[0, 0, -(1 << 24)]], -319 * (1 << 24)),
}


def with_unused(segments):
    return segments + [[row, 0, 0] for row in UNUSED_ROWS[:SEGMENTS - len(segments)]]


@pytest.mark.parametrize("name", STEEP_WEIGHT)
def test_steepest_weight_slopes_stay_within_27_bits(name):
    segments, last = STEEP_WEIGHT[name]
    curve = with_unused(segments)
    expected = 256 if last > 0 else 0

    # the scalar evaluator asserts the width on every row, and the model wraps at it
    assert curve_values(curve, **WEIGHT_CURVE) == model_weights(curve) == [expected] * HEIGHT
    assert -(1 << (WEIGHT_BITS - 1)) <= last + 128 < 1 << (WEIGHT_BITS - 1)

    # one bit fewer wraps
    assert model_weights(curve, WEIGHT_BITS - 1) != [expected] * HEIGHT


@pytest.mark.parametrize("name", STEEP_GAIN)
def test_steepest_gain_slopes_stay_within_34_bits(name):
    segments, last = STEEP_GAIN[name]
    curve = with_unused(segments)
    expected = 65535 if last > 0 else 0
    assert curve_values(curve, **GAIN_CURVE) == model_gains(curve) == [expected] * HEIGHT
    assert -(1 << (GAIN_BITS - 1)) <= last + 128 < 1 << (GAIN_BITS - 1)
    assert model_gains(curve, GAIN_BITS - 1) != [expected] * HEIGHT


def test_steepest_slopes_of_both_signs_in_turn():
    # Rise at the steepest slope, then fall at the steepest slope from the top, in alternate segments.
    curve = [[40 * j, 0 if j % 2 == 0 else (1 << 17) - 1, (1 << 17) - 1 if j % 2 == 0 else -(1 << 17)]
             for j in range(SEGMENTS)]
    values = model_weights(curve)
    assert values == curve_values(curve, **WEIGHT_CURVE)
    for j in range(SEGMENTS):
        rows = values[40 * j:40 * j + 40]
        if j % 2 == 0:
            assert rows == [0] + [256] * 39
        else:
            assert rows == [256] + [0] * 39


def test_gain_that_wraps_a_26_bit_accumulator_clamps():
    # Start at 1.0 with a slope of 2^18 a row: 26 bits wrap at row 96, 34 bits clamp from row 32 on.
    curve = flat_curve(1 << 23, 1 << 18)
    values = model_gains(curve)
    assert values == curve_values(curve, **GAIN_CURVE)
    assert values[:32] == [32768 + 1024 * z for z in range(32)]
    assert values[32:] == [65535] * (HEIGHT - 32)

    narrow = model_gains(curve, 26)
    assert narrow[95] == 65535 and narrow[96:225] == [0] * 129 and narrow[225] == 1024


# rounding and clamps

WEIGHT_ROUNDING = [
    (127, 0), (128, 1), (256 * 255 + 127, 255), (256 * 255 + 128, 256), (256 * 256, 256),
    (256 * 256 + 127, 256), (256 * 256 + 128, 256), ((1 << 17) - 1, 256),
]
GAIN_ROUNDING = [
    (127, 0), (128, 1), (256 * 65535, 65535), (256 * 65535 + 127, 65535), (256 * 65535 + 128, 65535),
    ((1 << 24) - 1, 65535),
]


@pytest.mark.parametrize("value, expected", WEIGHT_ROUNDING)
def test_weight_rounding_and_clamp_at_256(value, expected):
    assert model_weights(flat_curve(value)) == [expected] * HEIGHT


@pytest.mark.parametrize("value, expected", GAIN_ROUNDING)
def test_gain_rounding_and_clamp_at_65535(value, expected):
    assert model_gains(flat_curve(value)) == [expected] * HEIGHT


@pytest.mark.parametrize("slope, expected", [(-1, 0), (-128, 0), (-129, 0), (-256, 0), (-257, 0)])
def test_clamp_at_zero(slope, expected):
    # The accumulator goes below zero from row 1, where every result clamps to 0.
    assert model_weights(flat_curve(0, slope))[1] == expected
    assert model_gains(flat_curve(0, slope))[1] == expected


# commit checks

def curve_configuration(angles=5, lines=8):
    weights = [[[40 * j, 256 * 256 - 256 * 16 * j, -64] for j in range(SEGMENTS)] for _ in range(angles)]
    gain = [[40 * j, 256 * usual_gain([256] * angles), 0] for j in range(SEGMENTS)]
    return Configuration(
        angles=angles, lines=lines, pitch=8192, gain=usual_gain([256] * angles), cos=[16384] * angles,
        sin=[0] * angles, weight=[256] * angles, origin_x=[256 * (180 + 3 * u) for u in range(lines)],
        origin_z=[0] * lines, direction_x=[0] * lines, direction_z=[16384] * lines, taper=[256] * lines,
        release=[0] * STRIPES, curve_mode=True, weight_curves=weights, gain_curve=gain)


def changed(change):
    configuration = curve_configuration()
    change(configuration)
    return configuration


def set_row(curve, segment, row):
    curve[segment][0] = row


def tilt_first_ray(configuration):
    configuration.direction_x[0], configuration.direction_z[0] = 8192, 14189


CURVE_COMMITS = [
    ("valid", curve_configuration(), 0),
    ("weight-segment-0-at-row-1", changed(lambda c: set_row(c.weight_curves[2], 0, 1)), 9),
    ("gain-segment-0-at-row-5", changed(lambda c: set_row(c.gain_curve, 0, 5)), 9),
    ("weight-rows-equal", changed(lambda c: set_row(c.weight_curves[0], 3, 80)), 10),
    ("gain-rows-fall", changed(lambda c: set_row(c.gain_curve, 7, 200)), 10),
    ("equal-rows-beyond-319", changed(lambda c: (set_row(c.gain_curve, 6, 504), set_row(c.gain_curve, 7, 504))), 10),
    ("rows-beyond-319-rising", changed(lambda c: [set_row(c.weight_curves[4], j, 500 + j) for j in range(3, 8)]), 0),
    ("9-before-10", changed(lambda c: (set_row(c.weight_curves[4], 0, 3), set_row(c.weight_curves[0], 5, 0))), 9),
    ("angle-beyond-n-not-checked", changed(lambda c: c.weight_curves.append([[7, 0, 0]] * SEGMENTS)), 0),
    ("tilt-before-curves", changed(lambda c: (tilt_first_ray(c), set_row(c.gain_curve, 0, 1))), 6),
    ("pa-first-before-curves", changed(lambda c: (setattr(c, "pa_first", 65), set_row(c.gain_curve, 2, 1))), 8),
    ("no-curve-mode", changed(lambda c: (setattr(c, "curve_mode", False), set_row(c.gain_curve, 0, 9))), 0),
    ("steep-curves-accepted", changed(lambda c: c.weight_curves.__setitem__(1, with_unused(STEEP_WEIGHT[
        "falling from zero"][0]))), 0),
]


@pytest.mark.parametrize("configuration, reason", [case[1:] for case in CURVE_COMMITS],
                         ids=[case[0] for case in CURVE_COMMITS])
def test_commit_reason_of_curves(configuration, reason):
    assert spec_commit_reason(configuration) == reason
    assert geometry.commit_reason(to_model_tables(fixed.Tables, configuration)) == reason


# frames

def random_curve(generator, value_bits, slope_bits):
    rows = sorted(generator.sample(range(1, 330), SEGMENTS - 1))
    return [[row, generator.randrange(1 << value_bits), generator.randrange(-(1 << (slope_bits - 1)) >> 6,
                                                                             (1 << (slope_bits - 1)) >> 6)]
            for row in [0] + rows]


def test_curve_frame_matches_the_spec_arithmetic():
    generator = random.Random(2020)
    configuration = curve_configuration()
    configuration.taper = [generator.randrange(257) for _ in range(configuration.lines)]
    configuration.weight_curves = [random_curve(generator, 17, 18) for _ in range(configuration.angles)]
    configuration.gain_curve = random_curve(generator, 17, 25)
    lines = [[[generator.randrange(256) for _ in range(640)] for _ in range(configuration.lines)]
             for _ in range(configuration.angles)]

    expected = frame(configuration, lines)
    tables = to_model_tables(fixed.Tables, configuration)
    assert fixed.compound_frame(tables, np.array(lines, dtype=np.uint8)).ravel().tolist() == expected

    # the curves must reach both clamps somewhere, or the comparison is weak
    weights = [value for curve in configuration.weight_curves for value in curve_values(curve, **WEIGHT_CURVE)]
    assert 0 in weights and 256 in weights


# Digests of frames and register writes made by the release 1.0 model (commit dd9ab09) from the specs below,
# which a configuration without curve mode must still give byte for byte.
RELEASE_DIGESTS = {
    "linear-16": ({"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0,
                   "weights": [192, 256, 256, 256, 192]},
                  "21b25164f37e575777a9394bc148fc1f44d193f67ac3ecedc05fbc3a0152979e",
                  "7da9c432394748661a352f104c03b84b64c4b79eee109ba1cad155ae5b61fe67"),
    "convex-24": ({"geometry": "convex", "lines": 24, "angles": 7, "span": 6.5},
                  "63b7a036409997758d96f13a37ba526c4efd5adf43ba096630087d043f689de1",
                  "557c24135c2c718da9ebbe8285dc6402d1bca0a9193dd5ec2e01178addbd60b2"),
}


def release_set(spec):
    tables = geometry.make_tables(geometry.build_geometry("release", spec))
    lines = np.random.default_rng(20).integers(0, 256, size=(tables.angles, tables.lines, 640), dtype=np.uint8)
    return tables, lines


@pytest.mark.parametrize("name", RELEASE_DIGESTS)
def test_without_curve_mode_output_is_that_of_release_1_0(name):
    spec, frame_digest, writes_digest = RELEASE_DIGESTS[name]
    tables, lines = release_set(spec)
    assert not tables.curve_mode
    assert hashlib.sha256(fixed.compound_frame(tables, lines).tobytes()).hexdigest() == frame_digest
    assert hashlib.sha256(repr(geometry.register_writes(tables, 0)).encode()).hexdigest() == writes_digest

    # curve words present but curve mode clear change nothing
    tables.weight_curves = np.array([[[40 * j, 1000 * j, -5000] for j in range(SEGMENTS)]] * tables.angles)
    tables.gain_curve = np.array([[40 * j, 99, 77] for j in range(SEGMENTS)])
    assert hashlib.sha256(fixed.compound_frame(tables, lines).tobytes()).hexdigest() == frame_digest


@pytest.mark.parametrize("name", RELEASE_DIGESTS)
def test_flat_curves_give_the_release_1_0_frame(name):
    spec, frame_digest, _ = RELEASE_DIGESTS[name]
    tables, lines = release_set(spec)
    tables.curve_mode = True
    tables.weight_curves = np.array([flat_curve(256 * int(weight)) for weight in tables.weight])
    tables.gain_curve = np.array(flat_curve(256 * tables.gain))
    assert geometry.commit_reason(tables) == 0
    assert hashlib.sha256(fixed.compound_frame(tables, lines).tobytes()).hexdigest() == frame_digest


def test_register_writes_of_curves():
    configuration = curve_configuration()
    configuration.weight_curves[3][2] = [80, 70000, -131072]
    configuration.gain_curve[5] = [200, (1 << 24) - 1, -(1 << 24)]
    tables = to_model_tables(fixed.Tables, configuration)
    writes = dict(geometry.register_writes(tables, 1))
    base = geometry.CONFIGURATION_BASE[1]

    assert writes[base] == 5 | (8 << 8) | (1 << 16)
    assert [writes[base + 0x200 + 128 * 3 + 16 * 2 + offset] for offset in (0, 4, 8)] == [80, 70000, 0xFFFE0000]
    assert [writes[base + 0x780 + 16 * 5 + offset] for offset in (0, 4, 8)] == [200, 0xFFFFFF, 0xFF000000]
    assert len([address for address in writes if base + 0x200 <= address < base + 0x800]) == 3 * SEGMENTS * 6

    # words of angles beyond N are not written
    assert base + 0x200 + 128 * 5 not in writes


def test_register_writes_without_curve_mode_have_no_curve_words():
    configuration = curve_configuration()
    configuration.curve_mode = False
    writes = dict(geometry.register_writes(to_model_tables(fixed.Tables, configuration), 0))
    assert writes[0x2000] == 5 | (8 << 8)
    assert not [address for address in writes if 0x2200 <= address < 0x2800]


def test_curves_survive_the_conversion_to_spec_form():
    tables = to_model_tables(fixed.Tables, curve_configuration())
    assert from_model_tables(tables) == curve_configuration()


# tables generator and floating-point model

GENERATED = {
    "linear": {"geometry": "linear", "angles": 5, "span": 12.0, "depth_weights": {"falloff": 0.5}},
    "convex": {"geometry": "convex", "angles": 9, "span": 6.5, "depth_weights": {"falloff": 0.5}},
    "linear-11-at-the-tilt-limit": {"geometry": "linear", "angles": 11, "span": 26.5,
                                    "weights": [128, 192, 256, 256, 256, 256, 256, 256, 256, 192, 128],
                                    "depth_weights": {"falloff": 0.25}},
}


@pytest.mark.parametrize("name", GENERATED)
def test_generated_curves(name):
    shape = geometry.build_geometry(name, GENERATED[name])
    tables = geometry.make_tables(shape)
    assert tables.curve_mode and geometry.commit_reason(tables) == 0
    rows = np.arange(HEIGHT)
    weights = np.array([fixed.weight_rows(tables, angle) for angle in range(tables.angles)])
    configuration = from_model_tables(tables)
    assert weights.tolist() == [curve_values(curve, **WEIGHT_CURVE) for curve in configuration.weight_curves]

    # the unsteered angle keeps its weight, and the steepest fall to the falloff at row 319
    falloff = GENERATED[name]["depth_weights"]["falloff"]
    middle = tables.angles // 2
    assert set(weights[middle]) == {int(tables.weight[middle])}
    for angle in (0, tables.angles - 1):
        assert weights[angle][0] == tables.weight[angle]
        assert abs(weights[angle][-1] - falloff * tables.weight[angle]) <= 1
        assert (np.diff(weights[angle]) <= 0).all()

    # every weight within one unit of its exact value, and the gain within 0.5% of normalizing the stepped weights
    exact = np.array([shape.depth_weight(angle, rows) for angle in range(tables.angles)])
    assert np.abs(weights - exact).max() < 1.0
    gains = fixed.gain_rows(tables)
    assert np.abs(gains * weights.sum(axis=0) / (1 << 23) - 1.0).max() < 0.005


def test_constant_depth_weights_give_the_release_1_0_frame():
    spec = {"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0}
    curved = geometry.make_tables(geometry.build_geometry("curved", dict(spec, depth_weights={"falloff": 1.0})))
    plain = geometry.make_tables(geometry.build_geometry("plain", spec))
    assert curved.curve_mode and not plain.curve_mode
    lines = np.random.default_rng(5).integers(0, 256, size=(5, 16, 640), dtype=np.uint8)
    assert (fixed.compound_frame(curved, lines) == fixed.compound_frame(plain, lines)).all()


def test_curve_error_of_a_short_set():
    from straiten_model.floating import curve_error
    from straiten_model.scene import synthesize_set

    shape = geometry.build_geometry("short", {"geometry": "convex", "lines": 24, "angles": 7, "span": 6.5,
                                              "depth_weights": {"falloff": 0.5}})
    tables = geometry.make_tables(shape)
    error = curve_error(shape, tables, synthesize_set(shape, {"kind": "speckle"}, 1, 1))
    assert error["weight"] < 1.0 and error["normalization"] < 0.005
    assert 0.0 < error["curves_max"] < 1.0


def test_fixed_point_bound_refuses_curve_mode():
    from straiten_model.bound import check_configuration

    said = []
    spec = {"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0, "depth_weights": {"falloff": 0.5}}
    assert not check_configuration("curved", spec, {"kind": "speckle"}, 1, 1, said.append)
    assert "FAIL" in said[-1]


@pytest.mark.parametrize("depth", [{"falloff": 0.0}, {"falloff": 1.5}, {"fall": 0.5}, 0.5])
def test_depth_weights_are_checked(depth):
    with pytest.raises(ValueError):
        geometry.build_geometry("bad", {"geometry": "linear", "angles": 5, "depth_weights": depth})
