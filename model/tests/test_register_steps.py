# Register steps, raw host words and table overrides

import copy

import pytest

from test_usb_stalls import build

REGISTER_CASE = {
    "name": "register_steps",
    "suite": "ci",
    "note": "A short set, then register steps, raw host words and a table read back.",
    "seed": 61,
    "configurations": {
        "linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0},
        "one_pa_ray": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0, "pa_first": 7},
        "zero_pitch": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0, "table_override": {"pitch": 0}},
    },
    "preload": {"0": "linear_short", "1": "one_pa_ray"},
    "scene": {"kind": "points", "targets": [[190, 100]]},
    "steps": [
        {"set": 0},
        {"write": "0x061c", "data": 1},
        {"read": "0x0608", "expect": 0, "mask": "0xff"},
        {"host_words": ["0x40000000", "0x30000000", 0]},
        {"read_table": {"slot": 0, "offsets": ["0x004", "0x1000"]}},
        {"set": 1},
        {"pa": True},
        {"load": {"slot": 0, "configuration": "zero_pitch"}},
    ],
}


def test_register_steps(build_folder):
    commands = build(build_folder, REGISTER_CASE)
    writes = [command.values for command in commands if command.name == "W"]
    reads = [command.values for command in commands if command.name == "R"]
    raw = [command.values for command in commands if command.name == "H"]
    assert (0x061C, 1) in writes
    assert (0x0608, 0, 0xFF) in reads
    assert raw == [("40000000 30000000 00000000",)]

    # a table word reads back as the load wrote it, and the override reaches the written pitch
    pitch = [data for address, data in writes if address == 0x2004]
    assert (0x2004, pitch[0], 0xFFFFFFFF) in reads
    assert pitch[-1] == 0
    assert (0x200C, (3 << 8) | 0x2, 0xFF07) in reads


def test_refused_conversion_has_no_overlay(build_folder):
    case = copy.deepcopy(REGISTER_CASE)
    case["name"] = "refused_conversion"
    case["converter"] = True
    build(build_folder, case)
    expect = (build_folder / case["name"] / "out" / "expect.txt").read_text()
    assert "P 0001 good" in expect
    assert not any(line.startswith("O ") for line in expect.splitlines())


@pytest.mark.parametrize("step", [
    {"host_words": []},
    {"host_words": ["0x1", "0x2", "0x3", "0x4", "0x5"]},
    {"read_table": {"slot": 0, "offsets": ["0x00c"]}},
    {"read": 1.5},
])
def test_bad_steps_are_refused(build_folder, step):
    from straiten_model.sequence import CaseError

    case = copy.deepcopy(REGISTER_CASE)
    case["name"] = "bad_step"
    case["steps"] = [step]
    with pytest.raises(CaseError):
        build(build_folder, case)


def test_override_that_leaves_the_configuration_valid(build_folder):
    from straiten_model.sequence import CaseError

    case = copy.deepcopy(REGISTER_CASE)
    case["name"] = "valid_override"
    case["configurations"]["zero_pitch"]["table_override"] = {"pitch": 8192}
    with pytest.raises(CaseError):
        build(build_folder, case)
