# Commit step, set counters, late release errors, flow control and core resets during a conversion

import copy
import json

import pytest

from test_usb_stalls import build

SHORT = {"geometry": "linear", "lines": 16, "angles": 5, "span": 12.0}

COMMIT_CASE = {
    "name": "commit_step",
    "suite": "ci",
    "note": "A set cut by a commit of its configuration, a set whose line 0 meets the check, and a set after it.",
    "seed": 81,
    "configurations": {"long_check": dict(SHORT, angles=11, lines=192, span=10.0), "short": SHORT},
    "preload": {"0": "long_check", "1": "short"},
    "scene": {"kind": "points", "targets": [[190, 100]]},
    "steps": [
        {"set": 0, "until": 9},
        {"commit": 0},
        {"set": 0, "until": 4},
        {"wait_us": 1000},
        {"set": 1},
        {"check_sets": ["started", "aborted"]},
    ],
}


def summary(build_folder, case):
    return json.loads((build_folder / case["name"] / "out" / "summary.json").read_text())


def test_commit_discards_line_zero_during_the_check(build_folder):
    commands = build(build_folder, COMMIT_CASE)
    writes = [command.values for command in commands if command.name == "W"]
    assert writes[-1] == (0x200C, 1)
    reads = [command.values for command in commands if command.name == "R"]
    assert reads[-2:] == [(0x0208, 2, 0xFFFFFFFF), (0x0210, 1, 0xFFFFFFFF)]
    outcomes = [(entry["number"], entry["outcome"], entry["reason"]) for entry in summary(build_folder, COMMIT_CASE)]
    assert outcomes[0] == (1, "never published", "configuration 0 committed")
    assert outcomes[1] == (2, "never published", "first line ends while configuration 0 is checked")
    assert outcomes[2][1] == "published"


def test_commit_refuses_line_zero_at_the_end_of_the_check(build_folder):
    # N = 5 and U = 16 check for 246 cycles (2.7 us), the end of line 0 after about 2.1 us
    case = copy.deepcopy(COMMIT_CASE)
    case["name"] = "commit_edge"
    case["preload"] = {"0": "short", "1": "short"}
    from straiten_model.sequence import CaseError
    with pytest.raises(CaseError, match="too close to the end of its commit check"):
        build(build_folder, case)


def test_check_sets_names_an_unknown_counter(build_folder):
    case = copy.deepcopy(COMMIT_CASE)
    case["name"] = "check_sets_unknown"
    case["steps"][-1] = {"check_sets": ["started", "finished"]}
    from straiten_model.sequence import CaseError
    with pytest.raises(CaseError, match="unknown counter"):
        build(build_folder, case)


LATE_CASE = json.loads((__import__("pathlib").Path(__file__).parents[2] / "tests/cases/older_error_abort_count.json")
                       .read_text())


def test_late_release_error_aborts_the_younger_set(build_folder):
    case = copy.deepcopy(LATE_CASE)
    case["name"] = "late_release"
    commands = build(build_folder, case)
    reads = [command.values for command in commands if command.name == "R"]
    assert (0x0208, 2, 0xFFFFFFFF) in reads and (0x0210, 2, 0xFFFFFFFF) in reads
    outcomes = [(entry["number"], entry["outcome"]) for entry in summary(build_folder, case)]
    assert outcomes == [(10, "never published"), (11, "never published")]


def test_late_release_error_refuses_a_younger_set_that_starts_late(build_folder):
    case = copy.deepcopy(LATE_CASE)
    case["name"] = "late_release_gap"
    case["steps"].insert(1, {"wait_us": 10})
    from straiten_model.sequence import CaseError
    with pytest.raises(CaseError, match="late release error may come first"):
        build(build_folder, case)


def test_late_release_error_refuses_a_set_before_the_error_has_come(build_folder):
    case = copy.deepcopy(LATE_CASE)
    case["name"] = "late_release_early_set"
    case["steps"] = [{"set": 0}, {"set": 1}, {"set": 1}]
    from straiten_model.sequence import CaseError
    with pytest.raises(CaseError, match="before the abort of the previous set"):
        build(build_folder, case)


def test_flow_control_command(build_folder):
    case = copy.deepcopy(COMMIT_CASE)
    case["name"] = "flow_control"
    case["steps"] = [{"set": 1}]
    case["flow_control"] = {"fifo_words": 492}
    commands = build(build_folder, case)
    assert [command.values for command in commands if command.name == "J"] == [("492",)]
    case["flow_control"] = {"fifo_words": 1025}
    from straiten_model.sequence import CaseError
    with pytest.raises(CaseError, match="fifo_words"):
        build(build_folder, case)


PA_CASE = {
    "name": "pa_core_reset",
    "suite": "ci",
    "converter": True,
    "note": "A core reset inside the conversion of the first PA frame, then a second frame.",
    "seed": 82,
    "configurations": {"linear_n5": {"geometry": "linear", "angles": 5, "span": 12.0}},
    "preload": {"0": "linear_n5"},
    "scene": {"kind": "speckle"},
    "steps": [{"pa": True}, {"wait_us": 200}, {"reset": "core"}, {"pa": True}],
}


def overlays(build_folder, case):
    expect = (build_folder / case["name"] / "out" / "expect.txt").read_text().split("\n")
    return [line.split()[1] + " " + line.split()[3] for line in expect if line.startswith("O ")]


def test_core_reset_inside_a_conversion_loses_the_overlay(build_folder):
    build(build_folder, PA_CASE)
    assert overlays(build_folder, PA_CASE) == ["0002 must"]


def test_core_reset_after_the_longest_conversion_keeps_the_overlay(build_folder):
    case = copy.deepcopy(PA_CASE)
    case["name"] = "pa_core_reset_late"
    case["steps"][1] = {"wait_us": 5200}
    build(build_folder, case)
    assert overlays(build_folder, case) == ["0001 must", "0002 must"]


def test_core_reset_that_may_meet_a_conversion_is_refused(build_folder):
    case = copy.deepcopy(PA_CASE)
    case["name"] = "pa_core_reset_between"
    case["steps"][1] = {"wait_us": 1000}
    from straiten_model.sequence import CaseError
    with pytest.raises(CaseError, match="may fall before, inside or after its conversion"):
        build(build_folder, case)
