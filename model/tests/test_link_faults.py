# Link faults of the case steps

import copy

import pytest

from test_usb_stalls import build

FAULT_CASE = {
    "name": "link_faults",
    "suite": "ci",
    "note": "A published set, four sets cut by link faults, a published set and the link counters.",
    "seed": 71,
    "configurations": {
        "linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0},
    },
    "preload": {"0": "linear_short"},
    "scene": {"kind": "points", "targets": [[190, 100]]},
    "steps": [
        {"set": 0},
        {"set": 0, "until": 6}, {"error": "disparity"}, {"resume": "set", "until": 9}, {"check_abort": "last"},
        {"set": 0, "until": 6}, {"error": "slip"}, {"resume": "set", "until": 9}, {"check_abort": "last"},
        {"set": 0, "until": 6}, {"error": "missing"}, {"resume": "set", "until": 9}, {"check_abort": "last"},
        {"set": 0, "until": 6}, {"error": "type"}, {"resume": "set", "until": 9}, {"check_abort": "last"},
        {"set": 0, "until": 6}, {"error": "long", "columns": 200}, {"resume": "set", "until": 9},
        {"set": 0},
        {"check_link": True},
    ],
}


def test_fault_commands_and_counters(build_folder):
    commands = build(build_folder, FAULT_CASE)
    faults = [command.values for command in commands if command.name == "X"]
    assert faults == [("disparity",), ("slip",), ("long 200",)]

    # the line of type 0x03 is sent, the missing line is not
    lines = [command.values for command in commands if command.name == "L"]
    assert sum(1 for values in lines if values[0] == 0x03) == 1
    assert len(lines) == 40 + 5 * 9 - 1 + 40

    # reasons 1, 2, 1 and 5 for the four aborts that are read back
    reads = [command.values for command in commands if command.name == "R"]
    aborts = [data for address, data, mask in reads if address == 0x0214]
    assert aborts == [(2 << 16) | 1, (3 << 16) | 2, (4 << 16) | 1, (5 << 16) | 5]

    # every line but the four lost ones is committed, and the long line takes all eight lanes out
    counters = {address: data for address, data, mask in reads if 0x0110 <= address <= 0x0124}
    assert counters == {0x0110: 40 + 5 * 9 - 4 + 40, 0x0114: 0, 0x0118: 2, 0x011C: 9, 0x0120: 3, 0x0124: 0}


@pytest.mark.parametrize("step", [
    {"error": "bit_flip"},
    {"error": "long"},
    {"error": "crc", "columns": 3},
    {"error": "long", "columns": 2101},
    {"error": "long", "columns": 1806},
])
def test_bad_faults_are_refused(build_folder, step):
    from straiten_model.sequence import CaseError

    case = copy.deepcopy(FAULT_CASE)
    case["name"] = "bad_fault"
    case["steps"] = [{"set": 0, "until": 3}, step, {"resume": "set"}]
    with pytest.raises(CaseError):
        build(build_folder, case)


LEAN_CASE = {
    "name": "ray_lean",
    "suite": "ci",
    "note": "A set in a configuration whose inner ray leans beyond the tilt limit, between two good sets.",
    "seed": 72,
    "configurations": {
        "linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0},
        "linear_lean": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0, "ray_lean": {"4": 30.0}},
    },
    "preload": {"0": "linear_short", "1": "linear_lean"},
    "scene": {"kind": "points", "targets": [[190, 100]]},
    "steps": [{"set": 0}, {"set": 1}, {"check_abort": "last"}, {"set": 0}],
}


def test_inner_ray_beyond_the_limit(build_folder):
    commands = build(build_folder, LEAN_CASE)
    reads = [command.values for command in commands if command.name == "R"]
    assert (0x0214, (2 << 16) | 3, 0xFFFF00FF) in reads
    assert (0x400C, 0x1, 0x7) in reads
    expect = (build_folder / LEAN_CASE["name"] / "out" / "expect.txt").read_text().split("\n")
    assert "N 0002" in expect


@pytest.mark.parametrize("lean", [{"0": 30.0}, {"4": 5.0}])
def test_bad_leans_are_refused(build_folder, lean):
    from straiten_model.sequence import CaseError

    case = copy.deepcopy(LEAN_CASE)
    case["name"] = "bad_lean"
    case["configurations"]["linear_lean"]["ray_lean"] = lean
    with pytest.raises(CaseError):
        build(build_folder, case)
