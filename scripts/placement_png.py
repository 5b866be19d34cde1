#!/usr/bin/env python3
# Placement picture

import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

DATABASE = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                        "ECP5", "LFE5U-85F", "iodb.json")
TILE = 4
LEGEND_WIDTH = 92
SQUARE = 12
BACKGROUND = (32, 32, 32)
DIE = (64, 64, 64)

# Top-level instances of straiten_top in each group
GROUPS = [
    ("lanes", (228, 26, 28), ("lanes",)),
    ("banks", (55, 126, 184), ("banks",)),
    ("drain", (77, 175, 74), ("drain",)),
    ("link", (152, 78, 163), ("link",)),
    ("sdram", (255, 127, 0), ("sdram",)),
    ("sequencer", (255, 255, 51), ("sequencer",)),
    ("host", (166, 86, 40), ("host",)),
    ("video", (247, 129, 191), ("video",)),
    ("converter", (102, 194, 165), ("converter",)),
    ("other", (153, 153, 153), ()),
]
PALETTE = [(228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0), (255, 255, 51),
           (166, 86, 40), (247, 129, 191), (102, 194, 165), (141, 160, 203), (229, 196, 148)]
OTHER_COLOUR = (153, 153, 153)
BEL = re.compile(r"^X(\d+)/Y(\d+)/(\w+)")


def die_size(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"Trellis I/O database not found: {path}")
    with open(path) as handle:
        sites = json.load(handle)["pio_metadata"]
    return max(site["col"] for site in sites) + 1, max(site["row"] for site in sites) + 1


def instance_of(name):
    if name.startswith("$") or "." not in name:
        return None
    return re.sub(r"\[.*?\]", "", name.split(".", 1)[0])


def cell_instances(module):
    # Name nextpnr's own cells (carry chains, constants) after the nets they connect to
    net_instance = {}
    for name, net in module.get("netnames", {}).items():
        instance = instance_of(name)
        if instance is None:
            continue
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                net_instance.setdefault(bit, instance)
    instances = {}
    for name, cell in module["cells"].items():
        instance = instance_of(name)
        if instance is None:
            votes = collections.Counter(net_instance[bit] for bits in cell.get("connections", {}).values()
                                        for bit in bits if bit in net_instance)
            instance = votes.most_common(1)[0][0] if votes else ""
        instances[name] = instance
    return instances


def group_by_plan(instance):
    for group, _, prefixes in GROUPS:
        if instance in prefixes:
            return group
    return "other"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y] for channel in pixel) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed nextpnr-ecp5 design as a PNG, "
                                     "coloured by top-level instance, with a colour key beside it.")
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--out", required=True, help="PNG to write; the key goes to the same name with .txt")
    parser.add_argument("--by-instance", action="store_true",
                        help="colour every top-level instance on its own, for an out-of-context unit")
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()

    try:
        columns, rows = die_size(args.database)
        print(f"placement_png: die of {columns} x {rows} tiles")
        with open(args.routed) as handle:
            design = json.load(handle)
    except (RuntimeError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"placement_png: error: {error}")
        return 1
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"placement_png: error: expected one module in {args.routed}, found {len(modules)}")
        return 1
    module = next(iter(modules.values()))
    instances = cell_instances(module)
    print(f"placement_png: {len(instances)} cells in {args.routed}")

    # Choose the groups and colours
    if args.by_instance:
        counts = collections.Counter(instance or "(top)" for instance in instances.values())
        named = [instance for instance, _ in counts.most_common(len(PALETTE))]
        colours = {instance: PALETTE[i] for i, instance in enumerate(named)}
        colours["other"] = OTHER_COLOUR

        def group_of(instance):
            instance = instance or "(top)"
            return instance if instance in named else "other"
    else:
        colours = {group: colour for group, colour, _ in GROUPS}
        group_of = group_by_plan

    # Collect the cells of each tile and slice
    places = collections.defaultdict(collections.Counter)
    unplaced = 0
    for name, cell in module["cells"].items():
        match = BEL.match(str(cell.get("attributes", {}).get("NEXTPNR_BEL", "")))
        if not match:
            unplaced += 1
            continue
        x, y, bel = int(match.group(1)), int(match.group(2)), match.group(3)
        slice_match = re.fullmatch(r"SLICE([A-D])", bel)
        quarter = "ABCD".index(slice_match.group(1)) if slice_match else None
        places[(x, y, quarter)][group_of(instances[name])] += 1
    if unplaced:
        print(f"placement_png: error: {unplaced} cells have no NEXTPNR_BEL, so the design is not placed")
        return 1

    # Paint the die, whole tiles first and slices on top
    width = columns * TILE + LEGEND_WIDTH
    height = max(rows * TILE, len(colours) * (SQUARE + 8) + 8)
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for y in range(rows * TILE):
        for x in range(columns * TILE):
            pixels[y][x] = DIE
    totals = collections.Counter()
    for (x, y, quarter), groups in sorted(places.items(), key=lambda item: item[0][2] is not None):
        totals.update(groups)
        colour = colours[groups.most_common(1)[0][0]]
        left, top, size = x * TILE, y * TILE, TILE
        if quarter is not None:
            size = TILE // 2
            left += (quarter % 2) * size
            top += (quarter // 2) * size
        for row in range(top, top + size):
            for column in range(left, left + size):
                pixels[row][column] = colour

    # Draw the legend squares
    key_lines = []
    for index, (group, colour) in enumerate(colours.items()):
        top = 8 + index * (SQUARE + 8)
        left = columns * TILE + 12
        for row in range(top, top + SQUARE):
            for column in range(left, left + SQUARE):
                pixels[row][column] = colour
        key_lines.append(f"{index + 1:<7} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {group:<24} {totals[group]:>7}")

    # Write the picture and its key
    write_png(args.out, width, height, pixels)
    key_path = os.path.splitext(args.out)[0] + ".txt"
    with open(key_path, "w") as handle:
        handle.write(f"Placement of {os.path.basename(args.routed)}, {columns} x {rows} tiles at {TILE} px a tile\n")
        handle.write("Legend squares from the top, each with its colour, group and cell count\n\n")
        handle.write(f"{'square':<7} {'colour':<8} {'group':<24} {'cells':>7}\n")
        handle.write("\n".join(key_lines) + "\n")
    print(f"placement_png: wrote {args.out} ({width} x {height} px) and {key_path}")
    for line in key_lines:
        print(f"placement_png:   {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
