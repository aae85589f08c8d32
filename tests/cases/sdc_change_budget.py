#!/usr/bin/env python3
"""Writes a copy of a hand-off SDC with one port budget changed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--max", required=True, type=float)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    with open(options.sdc) as stream:
        text = stream.read()
    pattern = re.compile(r"^(set_(?:input|output)_delay .* -max )(\d+(?:\.\d+)?)( \[get_ports %s\])$" % re.escape(options.ports), re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"sdc_change_budget: {len(found)} -max budgets on get_ports {options.ports} in {options.sdc}, expected 1",
              file=sys.stderr)
        return 1
    old = found[0][1]
    changed = pattern.sub(lambda match: f"{match.group(1)}{options.max:g}{match.group(3)}", text)
    with open(options.out, "w") as stream:
        stream.write(changed)
    print(f"sdc_change_budget: {options.out} is {options.sdc} with the -max budget of {options.ports} at {options.max:g}, "
          f"not {old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
