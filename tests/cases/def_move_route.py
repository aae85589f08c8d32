#!/usr/bin/env python3
"""Negative case of the ECO's wire comparison: moves one point of the first
routed net of a list by one track (36 DBU in x) in a copy of a DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
wanted = {line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()}
inside = False
current = None
done = False
with open(arguments.def_path) as source, open(arguments.out, "w") as out:
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and line.strip().startswith("- "):
            current = line.split()[1].replace("\\", "")
        if inside and not done and current in wanted and "ROUTED" in line:
            moved = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 36} ", line, count=1)
            if moved != line:
                line = moved
                done = True
                print(f"moved a point of {current}")
        out.write(line)
if not done:
    sys.exit("def_move_route: no routed net of the list found")
