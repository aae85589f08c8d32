#!/usr/bin/env python3
"""Writes a copy of a hand-off SDC that sources a file outside the hand-off folder."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    with open(options.sdc) as stream:
        lines = stream.read().splitlines(keepends=True)

    # The line goes after the title comments, ahead of the first command.
    header = 0
    while header < len(lines) and lines[header].startswith("#"):
        header += 1
    if header == len(lines):
        print(f"sdc_source_helper: no command in {options.sdc}", file=sys.stderr)
        return 1
    lines.insert(header, f"\nsource {options.source}\n")

    with open(options.out, "w") as stream:
        stream.writelines(lines)
    print(f"sdc_source_helper: {options.out} is {options.sdc} with 'source {options.source}' after line {header}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
