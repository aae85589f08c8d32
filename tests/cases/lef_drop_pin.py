#!/usr/bin/env python3
"""Writes a copy of the block's LEF without one pin, which the LEF read-back must refuse."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    with open(options.lef) as stream:
        text = stream.read()
    pattern = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(options.pin), re.escape(options.pin)), re.S | re.M)
    damaged, count = pattern.subn("", text)
    if count != 1:
        print(f"lef_drop_pin: {count} pins named {options.pin} in {options.lef}, expected 1", file=sys.stderr)
        return 1
    with open(options.out, "w") as stream:
        stream.write(damaged)
    print(f"lef_drop_pin: {options.out} is {options.lef} without pin {options.pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
