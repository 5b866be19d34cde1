# DMA reads, overlays and traffic floors in the case files

import json

import numpy as np
import pytest

from case_files import parse_expect, parse_stimulus, read_hex_bytes

HEADER_BASE = 66_682_880
RAW_BASE = 59_105_280
FRAME_BYTES = 384 * 320
PA_BYTES = 128 * 640

DMA_CASE = {
    "name": "dma_format",
    "suite": "ci",
    "note": "A short set and a PA frame, both read back by DMA, then an SDRAM-domain reset forced during a read.",
    "seed": 41,
    "configurations": {"linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0}},
    "preload": {"0": "linear_short"},
    "scene": {"kind": "points", "targets": [[190, 100]]},
    "steps": [
        {"set": 0},
        {"pa": True},
        {"dma": "cine", "number": 1},
        {"dma": "raw", "number": 1},
        {"dma_stream": {"kind": "cine", "number": 1, "reads": 2}},
        {"force_reset": "sdram", "after_us": 50},
        {"dma_wait": True},
    ],
}

OVERLAY_CASE = {
    "name": "overlay_format",
    "suite": "ci",
    "converter": True,
    "note": "A single PA frame, then a group of three back to back.",
    "seed": 42,
    "configurations": {"linear_n5": {"geometry": "linear", "angles": 5, "span": 12.0}},
    "preload": {"0": "linear_n5"},
    "scene": {"kind": "speckle"},
    "steps": [{"pa": True}, {"wait_us": 12000}, {"pa": True}, {"pa": True}, {"pa": True}],
}


def build(build_folder, case):
    from straiten_model import cases

    folder = build_folder / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.json"
    path.write_text(json.dumps(case) + "\n")
    cases.build_case(path, folder / "out", report=lambda text: None)
    return folder / "out"


@pytest.fixture(scope="module")
def dma_case(build_folder):
    return build(build_folder, DMA_CASE)


def reference_words(path):
    words = []
    for line in path.read_text().splitlines():
        fields = line.split()
        words.append((int(fields[0], 16), int(fields[1], 16) if len(fields) > 1 else 0xFFFF_FFFF))
    return words


def test_dma_addresses(dma_case):
    commands = [command for command in parse_stimulus((dma_case / "stim.txt").read_text()) if command.name == "D"]
    reads = [(int(command.values[0], 16), int(command.values[1], 16), int(command.values[2])) for command in commands]
    assert reads[:3] == [(HEADER_BASE, 8, 1), (0, FRAME_BYTES // 4, 1), (HEADER_BASE, 8, 1)]
    assert reads[3:6] == [(HEADER_BASE + 32 * 481, 8, 1), (RAW_BASE, PA_BYTES // 4, 1), (HEADER_BASE + 32 * 481, 8, 1)]
    assert reads[6] == (0, FRAME_BYTES // 4, 2)


def test_dma_references(dma_case):
    entries = parse_expect((dma_case / "expect.txt").read_text())
    frame_file = next(entry[2] for entry in entries if entry[0] == "F")
    pa_file = next(entry[3] for entry in entries if entry[0] == "P")
    frame = read_hex_bytes(dma_case / frame_file, FRAME_BYTES)
    pa = read_hex_bytes(dma_case / pa_file, PA_BYTES)

    # data words are the expected bytes, little-endian
    cine = reference_words(dma_case / "dma/cine_0001_data.hex")
    assert [word for word, _ in cine] == np.frombuffer(frame, dtype="<u4").tolist()
    raw = reference_words(dma_case / "dma/raw_0001_data.hex")
    assert [word for word, _ in raw] == np.frombuffer(pa, dtype="<u4").tolist()

    # headers: good, type, number, fields, first publish of each type
    assert reference_words(dma_case / "dma/cine_0001_header.hex") == [
        (0x101, 0xFFFF_FFFF), (1, 0xFFFF_FFFF), (5 | (8 << 16), 0xFFFF_FFFF), (1, 0xFFFF_FFFF)] + [(0, 0xFFFF_FFFF)] * 4
    assert reference_words(dma_case / "dma/raw_0001_header.hex")[:4] == [
        (0x201, 0xFFFF_FFFF), (1, 0xFFFF_FFFF), (0, 0x100), (1, 0xFFFF_FFFF)]


def test_dma_status_reads(dma_case):
    commands = parse_stimulus((dma_case / "stim.txt").read_text())
    status = [(command.values[1] & command.values[2], command.values[2]) for command in commands
              if command.name == "R" and command.values[0] == 0x0010]
    assert status == [(3, 0xFFFF_FFFF), (6, 0xFFFF_FFFF), (1 << 16, 0xFFFF_0000)]
    assert any(command.name == "Q" and command.values[0] == "sdram" for command in commands)


def test_overlay_rules(build_folder):
    out = build(build_folder, OVERLAY_CASE)
    entries = [entry for entry in parse_expect((out / "expect.txt").read_text()) if entry[0] == "O"]
    assert [(entry[1], entry[3]) for entry in entries] == [(1, "must"), (2, "must"), (3, "may"), (4, "must")]
    assert ("C", 2) in parse_expect((out / "expect.txt").read_text())
    for entry in entries:
        overlay = read_hex_bytes(out / entry[2], FRAME_BYTES)
        assert max(overlay) > 0
