# Edge drift and capture window of the link model

import copy
import json

import pytest

from case_files import parse_stimulus

DRIFT_CASE = {
    "name": "link_drift",
    "suite": "ci",
    "note": "A short set with the lanes drifting against the forwarded clock after training.",
    "seed": 52,
    "link_drift": {"ps": -400, "ramp_us": 80, "lanes": "+-+-0000"},
    "link_eye": {"capture_window_ps": 760, "data_jitter_ps": 125},
    "configurations": {"linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0}},
    "preload": {"0": "linear_short"},
    "scene": {"kind": "points", "targets": [[190, 100]]},
    "steps": [{"set": 0}],
}


def build(build_folder, case):
    from straiten_model import cases

    folder = build_folder / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.json"
    path.write_text(json.dumps(case) + "\n")
    cases.build_case(path, folder / "out", report=lambda text: None)
    out = folder / "out"
    return parse_stimulus((out / "stim.txt").read_text()), (out / "expect.txt").read_text()


def test_commands_come_first(build_folder):
    commands, _ = build(build_folder, DRIFT_CASE)
    assert commands[0].name == "C" and commands[0].values == ("760", "125")
    assert commands[1].name == "E" and commands[1].values == ("-400", "80", "+-+-0000")


def test_no_field_writes_nothing_and_expects_the_same(build_folder):
    commands, expect = build(build_folder, DRIFT_CASE)
    case = copy.deepcopy(DRIFT_CASE)
    case["name"] = "link_drift_none"
    del case["link_drift"]
    del case["link_eye"]
    plain_commands, plain_expect = build(build_folder, case)
    assert not [command for command in plain_commands if command.name in "CE"]
    assert [command.values for command in plain_commands] == [command.values for command in commands[2:]]
    assert plain_expect == expect


@pytest.mark.parametrize("field, value, message", [
    ("link_drift", {"ps": 6000, "ramp_us": 80, "lanes": "++++++++"}, "link_drift ps"),
    ("link_drift", {"ps": 150.5, "ramp_us": 80, "lanes": "++++++++"}, "link_drift ps"),
    ("link_drift", {"ps": 150, "ramp_us": -1, "lanes": "++++++++"}, "ramp_us"),
    ("link_drift", {"ps": 150, "ramp_us": 80, "lanes": "+++++++"}, "lanes"),
    ("link_drift", {"ps": 150, "ramp_us": 80, "lanes": "++++x+++"}, "lanes"),
    ("link_drift", {"ps": 150, "ramp_us": 80}, "exactly"),
    ("link_eye", {"capture_window_ps": 2000, "data_jitter_ps": 125}, "capture_window_ps"),
    ("link_eye", {"capture_window_ps": 760}, "exactly"),
])
def test_bad_settings_are_refused(build_folder, field, value, message):
    from straiten_model.sequence import CaseError

    case = copy.deepcopy(DRIFT_CASE)
    case["name"] = "link_drift_bad"
    case[field] = value
    with pytest.raises(CaseError, match=message):
        build(build_folder, case)
