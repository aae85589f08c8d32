#!/usr/bin/env python3
"""Give the GDS the wire ends that the database has.

The detailed router sometimes ends a routed path with a short step and an
explicit extension of 0, as in ``( 2850 * ) ( 2853 * 0 )`` on M2. OpenROAD
draws each segment of a path as a rectangle with each end point's own
extension, so the segment before the step, which keeps the default extension
of half the wire width, reaches 6 nm beyond the last point. KLayout's DEF
reader, which the flow's GDS merge uses, draws the path as one piece with the
last point's extension, and ends it at the last point. The GDS then lacks the
last 6 nm of the database's wire.

The four such ends of run 10 came from a database whose patches extraction
had dropped; on the ECO trial database, which keeps them, the script finds
none. It stays as a guard. Router patches (RECT) end no path.

This script rewrites, in the DEF that goes to the GDS merge only, the
extension of such a first or last point to the overhang that the database
draws there, so that both hold the same metal. Nothing else in the DEF
changes. It fails on a NETS section that it cannot parse.

usage: def_path_ends.py TECH_LEF IN_DEF OUT_DEF
"""
import re
import sys


def routing_widths(tech_lef):
    """Default width of each routing layer, in microns, from the technology LEF."""
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
    if not widths:
        raise SystemExit(f"def_path_ends: no routing layer widths in {tech_lef}")
    return widths


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fix_run(points, half):
    """points: the run's points on one layer, as dicts x, y, ext (None for the
    default of half the width) and token (None for a via's point). Returns
    {token: new_ext} for a free first or last point whose neighbour's default
    extension reaches beyond it."""
    edits = {}
    if len(points) < 3:
        return edits
    for end, prev, before in ((points[-1], points[-2], points[-3]), (points[0], points[1], points[2])):
        if end["ext"] is None or end["token"] is None:
            continue
        step = (end["x"] - prev["x"], end["y"] - prev["y"])
        lead = (prev["x"] - before["x"], prev["y"] - before["y"])
        if (step[0] and step[1]) or (lead[0] and lead[1]) or step == (0, 0) or lead == (0, 0):
            continue
        # Same axis and the same sense: the neighbour's segment overhangs the end
        if (step[0] * lead[0] + step[1] * lead[1]) <= 0:
            continue
        prev_ext = half if prev["ext"] is None else prev["ext"]
        overhang = prev_ext - abs(step[0]) - abs(step[1])
        if overhang > end["ext"]:
            edits[end["token"]] = overhang
    return edits


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    tech_lef, in_def, out_def = sys.argv[1:]
    widths = routing_widths(tech_lef)
    text = open(in_def).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SystemExit("def_path_ends: no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))
    half_width = {layer: round(w * dbu) // 2 for layer, w in widths.items()}
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise SystemExit("def_path_ends: no NETS section")
    nets = text[start.end():end.start()]

    # Tokens: points, words and ';'
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", nets)
    edits = {}
    layer = None
    run = []
    fixed = 0

    def close_run():
        nonlocal run
        if layer in half_width:
            edits.update(fix_run(run, half_width[layer]))
        run = []

    i = 0
    in_route = False
    while i < len(tokens):
        tok = tokens[i]
        if tok in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            close_run()
            in_route = True
            if i + 1 >= len(tokens):
                raise SystemExit("def_path_ends: a route ends after its keyword")
            layer = tokens[i + 1]
            i += 2
            continue
        if tok == ";" or tok.startswith("+") or tok == "-":
            close_run()
            in_route = tok == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            i += 1
            continue
        if not in_route:
            i += 1
            continue
        if tok.startswith("("):
            m = POINT.fullmatch(tok)
            if not m:
                raise SystemExit(f"def_path_ends: unparsed point {tok}")
            x, y, ext = m.groups()
            prev = run[-1] if run else None
            if x == "*":
                if not prev:
                    raise SystemExit(f"def_path_ends: '*' without a point before it: {tok}")
                x = prev["x"]
            if y == "*":
                if not prev:
                    raise SystemExit(f"def_path_ends: '*' without a point before it: {tok}")
                y = prev["y"]
            run.append({"x": int(x), "y": int(y), "ext": None if ext is None else int(ext), "token": i})
        elif tok == "RECT":
            # A patch: a rectangle relative to the last point, which ends no run
            if i + 1 >= len(tokens) or not re.fullmatch(r"\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", tokens[i + 1]):
                raise SystemExit("def_path_ends: RECT without its four numbers")
            i += 2
            continue
        elif tok == "MASK":
            i += 2
            continue
        elif tok == "VIRTUAL":
            raise SystemExit("def_path_ends: VIRTUAL in a route is not handled")
        elif tok == "TAPER" or tok.startswith("TAPERRULE"):
            pass
        elif re.fullmatch(r"VIA\d\d\w*|\w+", tok):
            # A via: the path goes on from its last point on the via's other layer
            m = re.match(r"VIA(\d)(\d)", tok)
            if not m:
                raise SystemExit(f"def_path_ends: unknown word {tok} in a route")
            last = run[-1] if run else None
            close_run()
            lower, upper = f"M{m.group(1)}", f"M{m.group(2)}"
            layer = upper if layer == lower else lower
            if last:
                run = [{"x": last["x"], "y": last["y"], "ext": None, "token": None}]
        else:
            raise SystemExit(f"def_path_ends: unparsed token {tok}")
        i += 1
    close_run()

    for index, ext in edits.items():
        x, y, _ = POINT.fullmatch(tokens[index]).groups()
        tokens[index] = f"( {x} {y} {ext} )"
        fixed += 1

    # Replace in the original text by position, so the layout of lines stays
    result = []
    cursor = 0
    for idx, m in enumerate(re.finditer(r"\([^)]*\)|[^\s()]+", nets)):
        result.append(nets[cursor:m.start()])
        result.append(tokens[idx] if idx in edits else m.group(0))
        cursor = m.end()
    result.append(nets[cursor:])
    with open(out_def, "w") as f:
        f.write(text[:start.end()] + "".join(result) + text[end.start():])
    print(f"def_path_ends: {fixed} path ends given the database's overhang")


if __name__ == "__main__":
    main()
