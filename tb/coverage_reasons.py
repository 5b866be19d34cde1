#!/usr/bin/env python3
# Reasons for uncovered line blocks

import argparse
import os
import re
import sys
import tempfile

KINDS = {"a", "b", "c", "d", "e"}
BLOCK_PATTERN = re.compile(r"^(rtl/\S+\.s?vh?):(\d+)(?:-(\d+))?(?:\s|$)")
KEY_PATTERN = re.compile(r"^(rtl/\S+\.s?vh?):(\d+)$")


class TableError(ValueError):
    pass


def read_blocks(path):
    """Blocks of a coverage-uncovered.txt as (file, first line, text), failing on any line it cannot parse."""
    blocks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = BLOCK_PATTERN.match(line)
            if not match:
                raise TableError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
            blocks.append((match.group(1), int(match.group(2)), line.strip()))
    return blocks


def read_table(path, heading):
    """Rows of the first simple table under the heading, keyed on file and first line."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = lines.index(heading)
    except ValueError:
        raise TableError(f"{path}: no section {heading!r}") from None
    # Find the table whose header starts with Block, before the next section
    end = next((index for index in range(start + 2, len(lines))
                if re.match(r"^[-=^~]{3,}$", lines[index]) and lines[index - 1].strip()
                and not re.match(r"^=+( +=+)+ *$", lines[index])), len(lines))
    rules = [index for index in range(start + 2, end) if re.match(r"^=+( +=+)+ *$", lines[index])]
    top = next((index for index in rules if index + 2 < end and lines[index + 1].startswith("Block ")), None)
    if top is None:
        raise TableError(f"{path}: no table with a Block column under {heading!r}")
    following = [index for index in rules if index > top]
    if len(following) < 2:
        raise TableError(f"{path}:{top + 1}: the table under {heading!r} is not closed")
    header_end, bottom = following[0], following[1]

    # Take the column starts from the top rule
    columns = [match.start() for match in re.finditer(r"=+", lines[top])]
    if len(columns) != 4:
        raise TableError(f"{path}:{top + 1}: the table must have four columns, it has {len(columns)}")
    rows = {}
    for index in range(header_end + 1, bottom):
        text = lines[index]
        if not text.strip():
            continue
        fields = [text[columns[n]:columns[n + 1]].strip() for n in range(3)] + [text[columns[3]:].strip()]
        key, unit, kind, reason = fields
        if not key:
            raise TableError(f"{path}:{index + 1}: row without a block")
        match = KEY_PATTERN.match(key)
        if not match:
            raise TableError(f"{path}:{index + 1}: cannot parse the block {key!r}")
        if kind not in KINDS:
            raise TableError(f"{path}:{index + 1}: kind {kind!r} is not one of {', '.join(sorted(KINDS))}")
        if not unit or not reason:
            raise TableError(f"{path}:{index + 1}: row {key} has no unit or no reason")
        where = (match.group(1), int(match.group(2)))
        if where in rows:
            raise TableError(f"{path}:{index + 1}: row {key} appears twice")
        rows[where] = (kind, unit, reason)
    if not rows:
        raise TableError(f"{path}: the table under {heading!r} has no rows")
    return rows


def check(uncovered, table, heading):
    """Print every block with its row; return the number of blocks without a row."""
    print(f"coverage-reasons: reading {table}, section {heading!r}")
    rows = read_table(table, heading)
    print(f"coverage-reasons: {len(rows)} rows")
    print(f"coverage-reasons: reading {uncovered}")
    blocks = read_blocks(uncovered)
    print(f"coverage-reasons: {len(blocks)} uncovered blocks")

    missing = 0
    matched = set()
    kinds = {}
    for source, first, text in blocks:
        row = rows.get((source, first))
        if row is None:
            print(f"coverage-reasons: MISSING row for {text}")
            missing += 1
            continue
        matched.add((source, first))
        kinds[row[0]] = kinds.get(row[0], 0) + 1

    # Name the rows whose block has gone, covered now or moved by an RTL change
    stale = sorted(set(rows) - matched)
    for source, first in stale:
        print(f"coverage-reasons: row {source}:{first} ({rows[(source, first)][0]}) matches no block")
    summary = ", ".join(f"{count} of kind {kind}" for kind, count in sorted(kinds.items()))
    print(f"coverage-reasons: {len(matched)} blocks with a row ({summary or 'none'}), {missing} without, "
          f"{len(stale)} rows matching no block")
    return missing


def self_test(table, heading):
    """The check must pass on a list made from the table's own rows and fail when one unknown block is added."""
    rows = read_table(table, heading)
    results = []
    with tempfile.TemporaryDirectory() as folder:
        listed = os.path.join(folder, "listed.txt")
        with open(listed, "w") as handle:
            for source, first in sorted(rows):
                handle.write(f"{source}:{first:<8} listed\n")
        unknown = os.path.join(folder, "unknown.txt")
        with open(unknown, "w") as handle, open(listed) as original:
            handle.write(original.read())
            handle.write("rtl/top/straiten_top.sv:99999 unknown block\n")
        garbled = os.path.join(folder, "garbled.txt")
        with open(garbled, "w") as handle, open(listed) as original:
            handle.write(original.read())
            handle.write("this line names no block\n")

        print("coverage-reasons: self-test 1, every row listed, must pass")
        results.append(("every row listed", run(listed, table, heading) == 0))
        print("coverage-reasons: self-test 2, one unknown block added, must fail")
        results.append(("unknown block", run(unknown, table, heading) != 0))
        print("coverage-reasons: self-test 3, one line that names no block, must fail")
        results.append(("unparsed line", run(garbled, table, heading) != 0))
        print("coverage-reasons: self-test 4, missing list, must fail")
        results.append(("missing list", run(os.path.join(folder, "absent.txt"), table, heading) != 0))
    for name, good in results:
        print(f"coverage-reasons: self-test {name}: {'as expected' if good else 'WRONG'}")
    passed = sum(1 for _, good in results if good)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def run(uncovered, table, heading):
    try:
        missing = check(uncovered, table, heading)
    except (OSError, TableError) as error:
        print(f"coverage-reasons: FAIL, {error}")
        return 1
    if missing:
        print(f"coverage-reasons: FAIL, {missing} uncovered blocks have no row in {table}")
        return 1
    print("coverage-reasons: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that every uncovered line block has a row with its reason.")
    parser.add_argument("--uncovered", default="build/sim/coverage-uncovered.txt",
                        help="list written by tb/coverage_summary.py")
    parser.add_argument("--table", default="doc/verification.rst", help="document that holds the table")
    parser.add_argument("--heading", default="Table of uncovered blocks", help="title of the section that holds the table")
    parser.add_argument("--self-test", action="store_true", help="check the check on lists made from the table")
    options = parser.parse_args()
    if options.self_test:
        try:
            return self_test(options.table, options.heading)
        except (OSError, TableError) as error:
            print(f"coverage-reasons: FAIL, {error}")
            print("0 passed, 1 failed")
            return 1
    return run(options.uncovered, options.table, options.heading)


if __name__ == "__main__":
    sys.exit(main())
