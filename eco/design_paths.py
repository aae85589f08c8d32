"""Writes design.json for the patched copy: every rtl/ and tb/ path points into the copy.
The ECO's bench runs, when eco/bench_runs.json lists them, replace release 1.1's."""
import json
import os
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2].rstrip("/")


def moved(path):
    return f"{root}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if os.path.exists("eco/bench_runs.json"):
    design["bench"]["plusargs"] = json.load(open("eco/bench_runs.json"))
json.dump(design, sys.stdout, indent=2)
print()
