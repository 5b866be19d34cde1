# Stimulus and expected-results files

from dataclasses import dataclass, field

import pytest

from case_files import (CONFIGURATION_BASES, CORE_RESET, LINK_RESET, LINE_COLUMNS, PA_LINES, SDRAM_RESET,
                        SOFTWARE_RESET, TYPE_BMODE, TYPE_PA, RegisterFile, idle_runs, link_lines, parse_expect,
                        parse_stimulus, read_hex_bytes)
from spec_arithmetic import HEIGHT, STRIPES, WIDTH, commit_reason, compound, normalize, release_positions

COLUMN_NS = 25
LINES_PER_SECOND = 2000 * 192
FRAME_BYTES = WIDTH * HEIGHT
PA_BYTES = PA_LINES * 640


@dataclass
class Group:
    number: int
    lines: list = field(default_factory=list)
    configuration: object = None
    valid: bool = False


@dataclass
class Timeline:
    commands: list
    lines: list
    sets: dict
    frames: dict
    disturbances: list


@pytest.fixture(scope="module")
def timeline(stimulus_case):
    commands = parse_stimulus((stimulus_case / "stim.txt").read_text())
    lines = link_lines(commands)
    by_position = {line.position: line for line in lines}

    # replay the register writes so that every set gets the tables it was started with
    registers = RegisterFile()
    valid = {}
    sets, frames, disturbances = {}, {}, []
    for command in commands:
        if command.name == "W":
            address, data = command.values
            registers.write(address, data)
            if address == SOFTWARE_RESET and data & (LINK_RESET | CORE_RESET | SDRAM_RESET):
                disturbances.append((command.line_number, data))
        elif command.name == "R":
            address, data, mask = command.values
            for base, slot in CONFIGURATION_BASES.items():
                if address == base + 0x00C and mask & 0x7 == 0x7:
                    valid[slot] = data & 0x7 == 0x1
        elif command.name == "S":
            disturbances.append((command.line_number, LINK_RESET))
        elif command.name == "L":
            line = by_position[command.line_number]
            groups = sets if line.line_type == TYPE_BMODE else frames
            if line.number not in groups:
                groups[line.number] = Group(line.number, configuration=registers.committed.get(line.slot),
                                            valid=valid.get(line.slot, False))
            groups[line.number].lines.append(line)
    return Timeline(commands, lines, sets, frames, disturbances)


def span_is_clean(timeline, group, group_type):
    """No lost line, reset, clock stop or B-mode line of another set or frame from the first line to the last."""
    first, last = group.lines[0].position, group.lines[-1].position
    inside = [line for line in timeline.lines if first <= line.position <= last]
    if any(line.error for line in inside):
        return False
    if any(line.line_type == TYPE_BMODE and (group_type == TYPE_PA or line.number != group.number)
           for line in inside):
        return False
    return not any(first <= position <= last for position, _ in timeline.disturbances)


def expected_outcomes(timeline):
    """Entries that the rules for publishing give, in set and PA frame order."""
    outcomes = []
    for number in sorted(timeline.sets):
        group = timeline.sets[number]
        configuration = group.configuration
        complete = (group.valid and configuration is not None
                    and [line.k for line in group.lines] == list(range(configuration.angles * configuration.lines))
                    and len({line.slot for line in group.lines}) == 1)
        outcomes.append(("F" if complete and span_is_clean(timeline, group, TYPE_BMODE) else "N", number))
    for number in sorted(timeline.frames):
        group = timeline.frames[number]
        if group.lines[0].k != 0 or group.lines[0].error:
            continue
        good = [line.k for line in group.lines] == list(range(PA_LINES)) and span_is_clean(timeline, group, TYPE_PA)
        outcomes.append(("P", number, "good" if good else "bad"))
    return outcomes


def test_commands_parse(timeline):
    names = {command.name for command in timeline.commands}
    assert {"W", "R", "L", "X", "I", "T"} <= names
    for command in timeline.commands:
        if command.name == "W":
            assert command.values[0] <= 0xFFFF and command.values[0] % 4 == 0, command.line_number
        if command.name == "R":
            assert command.values[0] <= 0xFFFF and command.values[2] <= 0xFFFFFFFF, command.line_number


def test_line_fields(timeline):
    for line in timeline.lines:
        assert line.line_type in (TYPE_BMODE, TYPE_PA), line.position
        assert line.slot in (0, 1) and line.number <= 0xFFFF and line.tag <= 0xFFFF, line.position
        assert len(line.samples) == 640
        if line.line_type == TYPE_PA:
            assert line.k < PA_LINES, line.position
        else:
            configuration = timeline.sets[line.number].configuration
            assert line.k < configuration.angles * configuration.lines, line.position

    # check set and PA frame numbering
    assert sorted(timeline.sets) == list(range(1, len(timeline.sets) + 1))
    assert sorted(timeline.frames) == list(range(1, len(timeline.frames) + 1))


def test_tags_count_every_line(timeline):
    tags = [line.tag for line in timeline.lines]
    assert tags[0] == 0
    gaps = [n for n in range(1, len(tags)) if tags[n] != (tags[n - 1] + 1) % (1 << 16)]
    assert not gaps, f"tag jumps at stim.txt line {timeline.lines[gaps[0]].position}"


def test_line_rate(timeline):
    runs = idle_runs(timeline.commands)
    gaps = [gap for run in runs for gap in run]
    assert len(gaps) >= 100
    assert set(gaps) <= {19, 20}, f"idle gaps {sorted(set(gaps) - {19, 20})}"

    # check six lines in 625 columns
    for run in runs:
        for start in range(len(run) - 5):
            assert sum(run[start:start + 6]) + 6 * LINE_COLUMNS == 625
    mean_ns = COLUMN_NS * (LINE_COLUMNS + sum(gaps) / len(gaps))
    assert abs(1e9 / mean_ns / LINES_PER_SECOND - 1.0) < 1e-3, f"{1e9 / mean_ns:.0f} lines a second"


def test_loaded_tables(timeline):
    assert timeline.sets
    for group in timeline.sets.values():
        configuration = group.configuration
        assert commit_reason(configuration) == 0, f"set {group.number}"
        release = release_positions(configuration)
        for stripe in range(STRIPES):
            if release[stripe] is not None:
                assert configuration.release[stripe] == release[stripe], f"set {group.number}, stripe {stripe}"


def test_expect_entries(stimulus_case, timeline):
    entries = parse_expect((stimulus_case / "expect.txt").read_text())
    assert entries, "expect.txt is empty"
    for entry in entries:
        if entry[0] == "F":
            read_hex_bytes(stimulus_case / entry[2], FRAME_BYTES)
        if entry[0] == "P" and entry[2] == "good":
            read_hex_bytes(stimulus_case / entry[3], PA_BYTES)

    # compare outcomes with the publishing rules
    found = [entry[:2] for entry in entries if entry[0] in "FN"]
    found += [entry[:3] for entry in entries if entry[0] == "P"]
    expected = expected_outcomes(timeline)
    assert found == expected
    assert {entry[0] for entry in expected} == {"F", "N", "P"}
    assert ("P", 3, "bad") in expected and ("P", 2, "good") in expected


def test_published_frames(stimulus_case, timeline):
    entries = [entry for entry in parse_expect((stimulus_case / "expect.txt").read_text()) if entry[0] == "F"]
    assert len(entries) >= 3
    for _, number, path in entries:
        group = timeline.sets[number]
        configuration = group.configuration
        lines = [[None] * configuration.lines for _ in range(configuration.angles)]
        for line in group.lines:
            lines[line.k % configuration.angles][line.k // configuration.angles] = line.samples
        frame = bytes(normalize(total, configuration.gain) for total in compound(configuration, lines))
        stored = read_hex_bytes(stimulus_case / path, FRAME_BYTES)
        differ = [n for n in range(FRAME_BYTES) if frame[n] != stored[n]]
        assert not differ, f"set {number}: {len(differ)} bytes differ, first at x = {differ[0] % WIDTH}, z = {differ[0] // WIDTH}"
        assert max(frame) > 0


def test_raw_pa_frames(stimulus_case, timeline):
    entries = [entry for entry in parse_expect((stimulus_case / "expect.txt").read_text())
               if entry[0] == "P" and entry[2] == "good"]
    assert entries
    for _, number, _, path in entries:
        raw = b"".join(line.samples for line in sorted(timeline.frames[number].lines, key=lambda line: line.k))
        assert read_hex_bytes(stimulus_case / path, PA_BYTES) == raw, f"PA frame {number}"
