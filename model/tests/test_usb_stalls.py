# Stall pattern of the USB FIFO bridge model

import copy
import json

import pytest

from case_files import parse_stimulus
from conftest import REPOSITORY

STALL_CASE = {
    "name": "usb_stalls",
    "suite": "ci",
    "note": "A short set read back by DMA with the USB FIFO bridge taking a word in 75% of the cycles.",
    "seed": 51,
    "usb_stalls": {"start_one_in": 48, "longest": 31},
    "configurations": {"linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0}},
    "preload": {"0": "linear_short"},
    "scene": {"kind": "points", "targets": [[190, 100]]},
    "steps": [{"set": 0}, {"dma": "cine", "number": 1}],
}


def build(build_folder, case):
    from straiten_model import cases

    folder = build_folder / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.json"
    path.write_text(json.dumps(case) + "\n")
    cases.build_case(path, folder / "out", report=lambda text: None)
    return parse_stimulus((folder / "out" / "stim.txt").read_text())


def random_next(state):
    # same xorshift as the testbench package
    x = state or 0x9E3779B9
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


def low_fraction(one_in, longest, cycles, state=0x12345678):
    """Replay the bridge model's transmit stall spells and count the cycles with usb_txe_n low."""
    stall = 0
    low = 0
    for _ in range(cycles):
        if stall > 0:
            stall -= 1
        else:
            state = random_next(state)
            if state % one_in == 0:
                stall = 1 + (state // one_in) % longest
        low += stall == 0
    return low / cycles


def test_pattern_is_the_first_command(build_folder):
    commands = build(build_folder, STALL_CASE)
    stalls = [command for command in commands if command.name == "U"]
    assert [command.values for command in stalls] == [("48", "31")]
    assert commands[0] is stalls[0] and stalls[0].line_number == 2


def test_default_pattern_writes_nothing(build_folder):
    case = copy.deepcopy(STALL_CASE)
    case["name"] = "usb_stalls_default"
    del case["usb_stalls"]
    commands = build(build_folder, case)
    assert not [command for command in commands if command.name == "U"]


@pytest.mark.parametrize("stalls, message", [
    ({"start_one_in": 0, "longest": 31}, "start_one_in"),
    ({"start_one_in": 48, "longest": 5000}, "longest"),
    ({"start_one_in": 48.5, "longest": 31}, "start_one_in"),
    ({"start_one_in": 48}, "exactly"),
    ({"start_one_in": 48, "longest": 31, "shortest": 1}, "exactly"),
])
def test_bad_pattern_is_refused(build_folder, stalls, message):
    from straiten_model.sequence import CaseError

    case = copy.deepcopy(STALL_CASE)
    case["name"] = "usb_stalls_bad"
    case["usb_stalls"] = stalls
    with pytest.raises(CaseError, match=message):
        build(build_folder, case)


def test_low_fraction_follows_the_formula():
    from straiten_model.cases import usb_availability

    for one_in, longest in ((16, 32), (48, 31)):
        assert low_fraction(one_in, longest, 400_000) == pytest.approx(usb_availability(one_in, longest), abs=0.01)


def test_default_draw_is_unchanged():
    # the earlier model took bits 3:0 for the start and bits 8:4 for the spell length
    state = 0x2468ACE1
    for _ in range(10_000):
        state = random_next(state)
        assert (state % 16 == 0) == (state & 0xF == 0)
        assert 1 + (state // 16) % 32 == 1 + ((state >> 4) & 0x1F)


def test_host_cases_use_the_assumed_pattern():
    from straiten_model.cases import usb_availability

    for name in ("full_rate_traffic", "pa_host_traffic", "worst_memory_contention"):
        case = json.loads((REPOSITORY / "tests" / "cases" / f"{name}.json").read_text())
        stalls = case["usb_stalls"]
        assert usb_availability(stalls["start_one_in"], stalls["longest"]) == pytest.approx(0.75)
