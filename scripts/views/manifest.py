#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its generator, source and checksum."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def command_output(command):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        return ""


def generator(name, work, database):
    corner = re.search(r"_(ss|tt|ff)\.(lib|spef|sdc)$", name)
    corner = corner.group(1).upper() if corner else ""
    if name == "sesia_fcp.odb":
        return "copy of the routed database", database
    if name == "sesia_fcp.gds":
        return "copy of the flow's KLayout merge (make gds)", os.path.splitext(database)[0] + ".gds"
    if name == "sesia_fcp.lef":
        return "OpenROAD write_abstract_lef -bloat_occupied_layers (flow/views.tcl, step abstract)", database
    if name == "sesia_fcp.v":
        return "OpenROAD write_verilog without supply pins and without cells that have no signal pin (flow/views.tcl)", database
    if name == "sesia_fcp.pg.v":
        return "OpenROAD write_verilog -include_pwr_gnd without cells that have no signal pin (flow/views.tcl)", database
    if name.endswith(".spef"):
        with open(os.path.join(work, f"spef_{corner.lower()}.source")) as stream:
            source = stream.read().strip()
        return ("OpenROAD extract_parasitics with the platform's rcx_patterns.rules and sign-off's via resistances "
                "(flow/views.tcl, step extract); the rules hold one RC corner, so SS, TT and FF are one extraction"), source
    if name.endswith(".lib"):
        mode = name.split("_")[2]
        return (f"OpenROAD write_timing_model at {corner} alone, from constraints/sesia_fcp_{mode}.sdc up to its port "
                "budgets and without set_driving_cell, on the SPEF of that corner (flow/views.tcl, step liberty)"), database
    if name.endswith(".sdc"):
        mode = name.split("_")[2]
        return (f"plain SDC from constraints/sesia_fcp_{mode}.sdc and constraints/sesia_fcp_common.sdc, with the "
                f"reference pins that at_mean_arrival picks at {corner} written out (flow/views.tcl, step sdc)"), database
    if name == "sesia_fcp_pins.csv":
        return "scripts/pin_order.tcl", database
    if name == "scan_chains.rpt":
        return "copy of the scan stitching report (flow/stitch.tcl)", os.path.join(os.path.dirname(database), "reports", "scan_chains.rpt")
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    commit = command_output(["git", "rev-parse", "HEAD"])
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.splitlines()
    manifest = {
        "design": "sesia_fcp",
        "run": options.run,
        "commit": commit,
        "uncommitted_changes": [line[3:] for line in changed],
        "database": os.path.abspath(options.database),
        "database_sha256": sha256(options.database),
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "tools": {
            "openroad": command_output(["openroad", "-version"]),
            "sta": command_output(["sta", "-version"]),
        },
        "files": [],
    }

    unknown = []
    for folder, _, names in sorted(os.walk(options.views)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, options.views)
            if relative == os.path.basename(options.out):
                continue
            tool, source = generator(relative, options.work, options.database)
            if tool is None:
                unknown.append(relative)
                continue
            manifest["files"].append({
                "file": relative,
                "generator": tool,
                "source": source,
                "bytes": os.path.getsize(path),
                "sha256": sha256(path),
            })
    if unknown:
        print("manifest: files of no known view in %s: %s" % (options.views, ", ".join(unknown)), file=sys.stderr)
        return 1

    with open(options.out, "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")
    print("manifest: %d files, commit %s, %s" % (len(manifest["files"]), commit[:7], options.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
