# Dirty blocks of a cut set

import json

import pytest

from case_files import parse_stimulus


def abort_case(until):
    return {
        "name": f"abort_blocks_{until}",
        "suite": "full",
        "note": "A full-size set cut at the full line rate by line 0 of the next set.",
        "seed": 311,
        "dirty_blocks": 32,
        "configurations": {"linear_n5": {"geometry": "linear", "angles": 5, "span": 12.0}},
        "preload": {"0": "linear_n5"},
        "scene": {"kind": "speckle"},
        "steps": [{"set": 0, "until": until}, {"set": 0}],
    }


def build(build_folder, case):
    from straiten_model import cases

    folder = build_folder / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.json"
    path.write_text(json.dumps(case) + "\n")
    cases.build_case(path, folder / "out", report=lambda text: None)
    return folder / "out"


def test_late_cut_asks_for_all_blocks(build_folder):
    out = build(build_folder, abort_case(940))
    commands = parse_stimulus((out / "stim.txt").read_text())
    requests = [command.values for command in commands if command.name == "B"]
    assert requests == [("32",)]


def test_early_cut_is_refused(build_folder):
    from straiten_model.sequence import CaseError

    with pytest.raises(CaseError, match="at most 16"):
        build(build_folder, abort_case(300))


def test_count_grows_with_the_cut():
    from straiten_model.cases import StimulusCaseBuilder, written_blocks

    counts = []
    for until in (300, 600, 940):
        case = abort_case(until)
        del case["dirty_blocks"]
        records = StimulusCaseBuilder(case, report=lambda text: None).build()
        counts.append(len(written_blocks(records[0])))
    assert counts[0] < counts[1] < counts[2] == 32
