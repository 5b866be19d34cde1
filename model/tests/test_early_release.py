# Requests into a stripe released too early

import pytest

from straiten_model.sequence import CaseBuilder, CaseError

CONFIGURATION = {"geometry": "linear", "lines": 2, "first_line": 180, "angles": 5,
                 "steering": [0.0, 1.0, 2.0, 3.0, -20.0], "release": {"7": 0, "8": 0, "9": 0, "10": 0}}


def build(steps):
    case = {"name": "early_release", "seed": 1, "scene": {"kind": "speckle"},
            "configurations": {"early": CONFIGURATION}, "preload": {"0": "early"}, "steps": steps}
    return CaseBuilder(case, report=lambda text: None).build()


def test_late_request_aborts_the_set():
    records = build([{"set": 0, "until": 9}, {"wait_us": 1300}, {"resume": "set"}, {"wait_us": 50}, {"set": 0}])
    assert [record.outcome for record in records] == ["lost", "published"]
    assert "stripe 7" in records[0].reason


def test_request_before_the_drain_keeps_the_set():
    records = build([{"set": 0}, {"set": 0}])
    assert [record.outcome for record in records] == ["published", "published"]


def test_request_that_may_meet_the_drain_is_refused():
    with pytest.raises(CaseError, match="not determined"):
        build([{"set": 0, "until": 9}, {"wait_us": 300}, {"resume": "set"}])


def test_release_override_reaches_the_tables():
    builder = CaseBuilder({"name": "early_release", "seed": 1, "scene": {"kind": "speckle"},
                           "configurations": {"early": CONFIGURATION}, "preload": {"0": "early"}, "steps": []},
                          report=lambda text: None)
    builder.build()
    assert builder.slots[0].tables.release.tolist() == [0] * 11 + [1]


def test_set_started_before_a_late_abort_is_refused():
    with pytest.raises(CaseError, match="before the abort"):
        build([{"set": 0, "until": 9}, {"wait_us": 1300}, {"resume": "set"}, {"set": 0}])


def test_request_after_the_take_aborts_before_the_drain_passes():
    records = build([{"set": 0, "until": 9}, {"wait_us": 800}, {"resume": "set"}, {"wait_us": 50}, {"set": 0}])
    assert [record.outcome for record in records] == ["lost", "published"]
    assert "stripe 7" in records[0].reason


DRAINING = {"geometry": "linear", "lines": 2, "first_line": 0, "angles": 5,
            "steering": [0.0, 1.0, 2.0, 3.0, 20.0]}


def build_draining(steps):
    case = {"name": "stripe_draining", "seed": 1, "scene": {"kind": "speckle"},
            "configurations": {"early": dict(DRAINING, release={"0": 0}), "exact": DRAINING},
            "preload": {"0": "early", "1": "exact"}, "steps": steps}
    builder = CaseBuilder(case, report=lambda text: None)
    return builder, builder.build()


def test_request_while_the_drain_reads_aborts_the_set():
    builder, records = build_draining([{"set": 0}, {"set": 1}])
    assert builder.slots[1].tables.release.tolist() == [1, 1, 1, 1] + [0] * 8
    assert [record.outcome for record in records] == ["lost", "published"]
    assert "stripe 0" in records[0].reason


def test_last_abort_register_names_the_set():
    builder, records = build_draining([{"set": 0}, {"check_abort": "release"}, {"set": 1}])
    assert [record.outcome for record in records] == ["lost", "published"]
    reads = [command for command in builder.commands if command.startswith("R 0214 ")]
    assert reads == ["R 0214 00010004 ffff00ff"]


def test_last_abort_check_needs_a_release_abort():
    with pytest.raises(CaseError, match="not aborted by a request"):
        build_draining([{"set": 1}, {"check_abort": "release"}])
