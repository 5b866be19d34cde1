# Abort clear beside a drain

import json

import pytest

from case_files import parse_stimulus


def overlap_case(steps):
    return {
        "name": "clear_overlap",
        "suite": "ci",
        "note": "Short sets back to back, the second cut by a CRC error.",
        "seed": 152,
        "set_period_us": 0,
        "clear_during_drain": True,
        "configurations": {"pileup_short": {"geometry": "linear", "lines": 8, "angles": 6, "span": 0.05}},
        "preload": {"0": "pileup_short"},
        "scene": {"kind": "speckle"},
        "steps": steps,
    }


def build(build_folder, case):
    from straiten_model import cases

    folder = build_folder / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.json"
    path.write_text(json.dumps(case) + "\n")
    cases.build_case(path, folder / "out", report=lambda text: None)
    return folder / "out"


def test_cut_set_asks_for_the_overlap(build_folder):
    steps = [{"set": 0}, {"set": 0, "until": 40}, {"error": "crc"}, {"resume": "set"}, {"set": 0}]
    out = build(build_folder, overlap_case(steps))
    commands = parse_stimulus((out / "stim.txt").read_text())
    assert [command.name for command in commands].count("K") == 1


def test_case_without_an_abort_is_refused(build_folder):
    from straiten_model.sequence import CaseError

    with pytest.raises(CaseError, match="clear_during_drain needs"):
        build(build_folder, overlap_case([{"set": 0}, {"set": 0}]))


def test_other_values_are_refused(build_folder):
    from straiten_model.sequence import CaseError

    case = overlap_case([{"set": 0}, {"set": 0, "until": 40}, {"error": "crc"}, {"resume": "set"}])
    case["clear_during_drain"] = "yes"
    with pytest.raises(CaseError, match="true or false"):
        build(build_folder, case)
