#!/usr/bin/env python3
"""Writes the [frozen] table of the first ECO's sign-off configuration.

The exceptions are the cells that the patch stage lists: the gates it swept
(eco1_removed.txt) and the registers it added (eco1_added.txt, the SDF
cells). The fill that new cells displaced (eco1_fill_removed.txt) needs no
entry: the frozen check counts no fill cell as a change, and fails on an
exception that matches none (a first table with the 1,481 displaced fill
cells failed so on the trial of run 15). Names are written as the design has them, without the database's
escapes. With --check the file is compared with the committed one and any
difference fails.
"""
import argparse
import sys


def names(path, keep=lambda fields: True):
    result = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and keep(fields):
                result.append(fields[0].replace("\\", ""))
    return result


def quoted(items):
    return "".join(f'  "{item}",\n' for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the ECO's flow folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", help="committed file that must equal the one written")
    arguments = parser.parse_args()
    removed = names(f"{arguments.flow}/eco1_removed.txt")
    registers = names(f"{arguments.flow}/eco1_added.txt", lambda fields: fields[1].startswith("SDF"))
    if not removed or not registers:
        sys.exit("frozen: an empty list: the patch stage's lists are missing or wrong")
    text = (
        "# [frozen] table of the first ECO, written by eco/flow/frozen.py from the patch stage's\n"
        "# lists (make eco1-frozen); do not edit by hand.\n"
        "[frozen]\n"
        'start = "$start_db"\n'
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n'
        "except = [\n"
        f"  # {len(registers)} registers that the patch adds: they join the clock tree\n"
        + quoted(registers)
        + f"  # {len(removed)} gates that the patch swept: they drive nothing once the new cones are in\n"
        + quoted(removed)
        + "]\n"
        'reason = "release 1.1\'s final database is the start; the first ECO adds the three drain_count '
        "registers of the egress (clock tree: new sinks on clknet_leaf_121_clock_trunk_regs) and sweeps the "
        "gates that drive nothing once the changed registers' new cones are in (placement: removed cells)\"\n"
    )
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"frozen: {len(registers)} registers and {len(removed)} swept gates excepted")
    if arguments.check:
        with open(arguments.check) as committed:
            if committed.read() != text:
                sys.exit(f"frozen: {arguments.check} differs from the table written from {arguments.flow}")


if __name__ == "__main__":
    main()
