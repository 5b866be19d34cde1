#!/usr/bin/env python3
# RTL line coverage summary

import argparse
import os
import sys


def read_info(path):
    hits = {}
    source = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if line.startswith("SF:"):
                source = line[3:]
                hits.setdefault(source, {})
            elif line.startswith("DA:"):
                if source is None:
                    raise ValueError(f"{path}:{number}: DA record outside a source record")
                fields = line[3:].split(",")
                line_number, count = int(fields[0]), int(fields[1])
                lines = hits[source]
                lines[line_number] = max(lines.get(line_number, 0), count)
            elif line == "end_of_record":
                source = None
    return hits


def main():
    parser = argparse.ArgumentParser(description="Summarize line coverage of the files under one folder.")
    parser.add_argument("--info", required=True, help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--under", default="rtl", help="folder whose files are counted, relative to the checkout")
    parser.add_argument("--minimum", type=float, default=90.0, help="lowest passing percentage")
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
            selected[os.path.relpath(path)] = lines
    if not selected:
        print(f"coverage: no file under {options.under}/ in {options.info}")
        return 1

    # Per-file and total figures
    total_lines = 0
    total_hit = 0
    print(f"{'file':<48} {'lines':>6} {'hit':>6} {'%':>7}")
    for source in sorted(selected):
        lines = selected[source]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        print(f"{source:<48} {len(lines):>6} {hit:>6} {100.0 * hit / max(1, len(lines)):>6.1f}%")
    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"{'total':<48} {total_lines:>6} {total_hit:>6} {percent:>6.1f}%")

    if percent < options.minimum:
        print(f"coverage: FAIL, {percent:.1f}% of RTL lines is below {options.minimum:.1f}%")
        return 1
    print(f"coverage: PASS, {percent:.1f}% of RTL lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
