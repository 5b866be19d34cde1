#!/usr/bin/env python3
# Change one byte of a case's first expected frame

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Change the brightest byte of the first frame that expect.txt names, "
                                                 "so that a correct design must fail the case.")
    parser.add_argument("case_dir")
    options = parser.parse_args()

    # Find the first frame entry
    frame = None
    try:
        with open(os.path.join(options.case_dir, "expect.txt")) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "F":
                    frame = os.path.join(options.case_dir, fields[2])
                    break
    except OSError as error:
        print(f"corrupt_frame: {error}")
        return 1
    if frame is None:
        print(f"corrupt_frame: no frame entry in {options.case_dir}/expect.txt")
        return 1

    # Flip the low bit of the brightest byte, which lies inside the image
    try:
        with open(frame) as handle:
            values = [int(word, 16) for word in handle.read().split()]
    except (OSError, ValueError) as error:
        print(f"corrupt_frame: cannot read {frame}: {error}")
        return 1
    if not values:
        print(f"corrupt_frame: {frame} is empty")
        return 1
    index = max(range(len(values)), key=lambda position: values[position])
    before = values[index]
    values[index] ^= 0x01
    with open(frame, "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in values))
    print(f"corrupt_frame: {frame} byte {index} changed from 0x{before:02x} to 0x{values[index]:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
