#!/usr/bin/env python3
# RTL line coverage summary

import argparse
import os
import sys

KNOWN_RECORDS = ("TN:", "SF:", "DA:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:")


def read_info(path):
    hits = {}
    source = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("SF:"):
                source = line[3:]
                hits.setdefault(source, {})
            elif line.startswith("DA:"):
                if source is None:
                    raise ValueError(f"{path}:{number}: DA record outside a source record")
                fields = line[3:].split(",")
                if len(fields) < 2:
                    raise ValueError(f"{path}:{number}: cannot parse {line}")
                line_number, count = int(fields[0]), int(fields[1])
                lines = hits[source]
                lines[line_number] = max(lines.get(line_number, 0), count)
            elif line == "end_of_record":
                source = None
            elif not line.startswith(KNOWN_RECORDS):
                raise ValueError(f"{path}:{number}: unknown record {line[:60]}")
    return hits


def read_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            if line and not line.startswith(("+", "-")):
                files.append(os.path.relpath(os.path.abspath(line)))
    return files


def unit_of(source, under):
    parts = os.path.relpath(source, under).split(os.sep)
    return parts[0] if len(parts) > 1 else "."


# Group uncovered lines into blocks of consecutive point lines
def uncovered_blocks(lines):
    blocks = []
    point_lines = sorted(lines)
    for index, line in enumerate(point_lines):
        if lines[line] > 0:
            continue
        previous = point_lines[index - 1] if index > 0 else None
        if blocks and previous == blocks[-1][1] and lines[previous] == 0:
            blocks[-1][1] = line
        else:
            blocks.append([line, line])
    return blocks


def source_text(path, line):
    try:
        with open(path, errors="replace") as handle:
            for number, text in enumerate(handle, 1):
                if number == line:
                    return text.strip()
    except OSError:
        pass
    return "?"


def main():
    parser = argparse.ArgumentParser(description="Summarize line coverage of the files under one folder.")
    parser.add_argument("--info", required=True, help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--under", default="rtl", help="folder whose files are counted, relative to the checkout")
    parser.add_argument("--list", help="file list of the design; a listed file without a line point is named")
    parser.add_argument("--minimum", type=float, default=90.0, help="lowest passing percentage")
    parser.add_argument("--uncovered", help="write the uncovered blocks of every file here")
    parser.add_argument("--units", help="write the figures per unit here, tab separated")
    options = parser.parse_args()

    if not os.path.isfile(options.info):
        print(f"coverage: {options.info} not found")
        return 1
    try:
        hits = read_info(options.info)
    except (OSError, ValueError) as error:
        print(f"coverage: cannot read {options.info}: {error}")
        return 1

    # Keep the design files only
    root = os.path.abspath(options.under)
    selected = {}
    for source, lines in hits.items():
        path = os.path.abspath(source)
        if path == root or path.startswith(root + os.sep):
            merged = selected.setdefault(os.path.relpath(path), {})
            for line, count in lines.items():
                merged[line] = max(merged.get(line, 0), count)
    if not selected:
        print(f"coverage: no file under {options.under}/ in {options.info}")
        return 1

    # Per-file figures
    print(f"{'file':<48} {'lines':>6} {'hit':>6} {'%':>7}")
    units = {}
    for source in sorted(selected):
        lines = selected[source]
        hit = sum(1 for count in lines.values() if count > 0)
        print(f"{source:<48} {len(lines):>6} {hit:>6} {100.0 * hit / max(1, len(lines)):>6.1f}%")
        unit = units.setdefault(unit_of(source, options.under), [0, 0])
        unit[0] += len(lines)
        unit[1] += hit

    # Listed files that carry no line point
    if options.list:
        try:
            listed = read_list(options.list)
        except OSError as error:
            print(f"coverage: cannot read {options.list}: {error}")
            return 1
        for source in listed:
            if source not in selected:
                print(f"{source:<48} no line point")

    # Per-unit and total figures
    total_lines = sum(unit[0] for unit in units.values())
    total_hit = sum(unit[1] for unit in units.values())
    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print()
    print(f"{'unit':<16} {'lines':>6} {'hit':>6} {'%':>7}")
    rows = []
    for name in sorted(units):
        lines, hit = units[name]
        rows.append((f"{options.under}/{name}", lines, hit, 100.0 * hit / max(1, lines)))
        print(f"{rows[-1][0]:<16} {lines:>6} {hit:>6} {rows[-1][3]:>6.1f}%")
    print(f"{'total':<16} {total_lines:>6} {total_hit:>6} {percent:>6.1f}%")

    if options.units:
        with open(options.units, "w") as handle:
            handle.write("unit\tlines\thit\tpercent\n")
            for name, lines, hit, share in rows + [("total", total_lines, total_hit, percent)]:
                handle.write(f"{name}\t{lines}\t{hit}\t{share:.1f}\n")

    # Uncovered blocks, with the first line of each
    if options.uncovered:
        count = 0
        with open(options.uncovered, "w") as handle:
            for source in sorted(selected):
                for first, last in uncovered_blocks(selected[source]):
                    where = f"{source}:{first}" if first == last else f"{source}:{first}-{last}"
                    handle.write(f"{where:<48} {source_text(source, first)}\n")
                    count += 1
        print(f"coverage: {count} uncovered blocks listed in {options.uncovered}")

    if percent < options.minimum:
        print(f"coverage: FAIL, {percent:.1f}% of RTL lines is below {options.minimum:.1f}%")
        return 1
    print(f"coverage: PASS, {percent:.1f}% of RTL lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
