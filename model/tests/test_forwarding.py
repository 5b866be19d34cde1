# Forwarding floor of a case

import copy
import json

import pytest

from case_files import parse_stimulus
from conftest import REPOSITORY

FORWARD_CASE = json.loads((REPOSITORY / "tests" / "cases" / "forward_next_set_hold.json").read_text())


def build(build_folder, case):
    from straiten_model import cases

    folder = build_folder / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.json"
    path.write_text(json.dumps(case) + "\n")
    records = cases.build_case(path, folder / "out", report=lambda text: None)
    return parse_stimulus((folder / "out" / "stim.txt").read_text()), records


def test_floor_is_the_first_command(build_folder):
    commands, _ = build(build_folder, FORWARD_CASE)
    floors = [command for command in commands if command.name == "G"]
    expected = tuple(str(FORWARD_CASE["forwarding"][path]) for path in ("WR", "RT", "LT"))
    assert [command.values for command in floors] == [expected]
    assert commands[0] is floors[0] and floors[0].line_number == 2


def test_no_floor_writes_nothing(build_folder):
    case = copy.deepcopy(FORWARD_CASE)
    case["name"] = "forward_no_floor"
    del case["forwarding"]
    commands, _ = build(build_folder, case)
    assert not [command for command in commands if command.name == "G"]


@pytest.mark.parametrize("forwarding, message", [
    ({"WR": 1, "RT": 1}, "exactly"),
    ({"WR": 1, "RT": 1, "LT": 1, "RD": 1}, "exactly"),
    ({"WR": -1, "RT": 1, "LT": 1}, "WR"),
    ({"WR": 1, "RT": 1.5, "LT": 1}, "RT"),
    ({"WR": 1, "RT": 1, "LT": True}, "LT"),
])
def test_bad_floor_is_refused(build_folder, forwarding, message):
    from straiten_model.sequence import CaseError

    case = copy.deepcopy(FORWARD_CASE)
    case["name"] = "forward_bad_floor"
    case["forwarding"] = forwarding
    with pytest.raises(CaseError, match=message):
        build(build_folder, case)


def test_sets_follow_back_to_back(build_folder):
    # the hold needs each set's first line right after the previous set's last line, with no wait between
    commands, records = build(build_folder, FORWARD_CASE)
    sets = [record for record in records if record.kind == "set"]
    assert len(sets) == 3 and all(record.outcome == "published" for record in sets)
    lines = [index for index, command in enumerate(commands) if command.name == "L"]
    between = commands[lines[0]:lines[-1] + 1]
    assert len(lines) == 3 * 6 * 8
    assert {command.name for command in between} == {"L", "I"}
    assert all(int(command.values[0]) <= 20 for command in between if command.name == "I")
