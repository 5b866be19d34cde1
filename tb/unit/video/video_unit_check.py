#!/usr/bin/env python3
"""Inputs and expected screens of the video unit testbench, from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

from straiten_model.fixed import HEIGHT, WIDTH
from straiten_model.video import SCREEN_HEIGHT, SCREEN_WIDTH, default_color_table, pack_rgb, video_frame

SLOT_WORDS = WIDTH * HEIGHT // 4
HEADERS = 572
FIRST_OVERLAY_HEADER = 569
LOSS_FRAME = 3
LOSS_LINE = 380
LOSS_MARGIN = 8


def frames(seed):
    """B-mode slots 5 to 7 and overlay buffer 1: noise, ramps and a few flat areas."""
    rng = np.random.default_rng(seed)
    slots = {}
    for slot in (5, 6, 7):
        image = rng.integers(0, 256, size=(HEIGHT, WIDTH))
        image[:40] = np.arange(WIDTH)[None, :] * 255 // (WIDTH - 1)
        image[-20:, :100] = 255
        slots[slot] = image
    overlay = rng.integers(0, 256, size=(HEIGHT, WIDTH))
    overlay[100:180] = 0
    overlay[:, -30:] = 255
    return slots, overlay


def words(image):
    data = np.asarray(image, dtype=np.uint32).reshape(-1, 4)
    return data[:, 0] | (data[:, 1] << 8) | (data[:, 2] << 16) | (data[:, 3] << 24)


def header(status, kind, sequence):
    return [status | (kind << 8), 0, 0, sequence, 0, 0, 0, 0]


def write_hex(path, values):
    path.write_text("".join(f"{int(value) & 0xFFFFFFFF:08x}\n" for value in values))


def screens(slots, overlay, table):
    """Expected active area of frames 0 to 8, and the settings of each."""
    zero = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    plan = [
        (zero, None, 256, 40, 0x000000),
        (slots[5], overlay, 100, 20, 0x203040),
        (slots[5], None, 100, 20, 0x203040),
        (slots[7], overlay, 512, 80, 0x0000FF),
        (slots[7], overlay, 512, 80, 0x0000FF),
        (slots[7], None, 0, 0, 0x0000FF),
        (None, None, 0, 0, 0x0000FF),
        (None, None, 200, 50, 0x0000FF),
        (slots[7], overlay, 200, 50, 0x0000FF),
    ]
    result = []
    for bmode, layer, x0, y0, background in plan:
        if bmode is None:
            screen = np.full((SCREEN_HEIGHT, SCREEN_WIDTH), background, dtype=np.int64)
        else:
            screen = pack_rgb(video_frame(bmode, layer, table, x0, y0, background, show_overlay=layer is not None))
        result.append((screen, x0, y0, background))
    return result


def prepare(out, seed):
    out.mkdir(parents=True, exist_ok=True)
    slots, overlay = frames(seed)
    table = default_color_table()
    print(f"prepare: cine slots 5 to 7, overlay buffer 1, seed {seed}, into {out}")
    write_hex(out / "cine.hex", np.concatenate([words(slots[slot]) for slot in (5, 6, 7)]))
    write_hex(out / "overlay.hex", words(overlay))
    headers = []
    for index in range(HEADERS):
        kind = 1 if index < 481 else 2 if index < FIRST_OVERLAY_HEADER else 3
        headers += header(2, kind, 0)
    for index, status, kind, sequence in ((5, 1, 1, 7), (6, 1, 1, 9), (7, 1, 1, 10), (FIRST_OVERLAY_HEADER + 1, 1, 3, 3),
                                          (FIRST_OVERLAY_HEADER + 2, 0, 3, 4)):
        headers[8 * index:8 * index + 8] = header(status, kind, sequence)
    write_hex(out / "headers.hex", headers)
    write_hex(out / "colour.hex", table)
    return 0


def read_frame(path):
    values = np.array([int(line, 16) for line in path.read_text().split()], dtype=np.int64)
    if values.size != SCREEN_WIDTH * SCREEN_HEIGHT:
        raise ValueError(f"{path.name} holds {values.size} pixels, expected {SCREEN_WIDTH * SCREEN_HEIGHT}")
    return values.reshape(SCREEN_HEIGHT, SCREEN_WIDTH)


def describe(found, expected, limit=5):
    rows, columns = np.nonzero(found != expected)
    lines = [f"{rows.size} pixels differ"]
    for y, x in list(zip(rows, columns))[:limit]:
        lines.append(f"  (X {x}, Y {y}): found {found[y, x]:06x}, expected {expected[y, x]:06x}")
    return "\n".join(lines)


def compare(out, seed):
    slots, overlay = frames(seed)
    table = default_color_table()
    passed = failed = 0
    for number, (expected, x0, y0, background) in enumerate(screens(slots, overlay, table)):
        path = out / f"frame_{number}.hex"
        try:
            found = read_frame(path)
        except (OSError, ValueError) as error:
            print(f"frame {number}: FAIL, {error}")
            failed += 1
            continue
        if number != LOSS_FRAME:
            ok = np.array_equal(found, expected)
            print(f"frame {number}: {'pass' if ok else 'FAIL'}, image at ({x0}, {y0})")
            if not ok:
                print(describe(found, expected))
            passed += ok
            failed += not ok
            continue

        # Lines after the port loss show the background in the image area, those well before it the image
        shown = background_lines = mixed = 0
        bad = []
        image_lines = range(y0, y0 + 2 * HEIGHT)
        columns = slice(x0, x0 + 2 * WIDTH)
        for y in range(SCREEN_HEIGHT):
            matches = np.array_equal(found[y], expected[y])
            if y not in image_lines:
                if not matches:
                    bad.append(y)
                continue
            outside = np.array_equal(np.delete(found[y], np.r_[columns]), np.delete(expected[y], np.r_[columns]))
            blank = outside and np.all(found[y, columns] == background)
            if y < LOSS_LINE - LOSS_MARGIN and not matches:
                bad.append(y)
            elif y >= LOSS_LINE + LOSS_MARGIN and not blank:
                bad.append(y)
            elif not (matches or blank):
                bad.append(y)
            shown += matches
            background_lines += blank and not matches
            mixed += not (matches or blank)
        ok = not bad
        print(f"frame {number}: {'pass' if ok else 'FAIL'}, port lost at line {LOSS_LINE}: "
              f"{shown} image lines, {background_lines} background lines, first background line "
              f"{min([y for y in image_lines if np.all(found[y, columns] == background)], default=None)}")
        if bad:
            print(f"  lines that break the rule: {bad[:10]}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("prepare", "compare"))
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    return prepare(args.dir, args.seed) if args.action == "prepare" else compare(args.dir, args.seed)


if __name__ == "__main__":
    sys.exit(main())
