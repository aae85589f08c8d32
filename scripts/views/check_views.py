#!/usr/bin/env python3
"""Read-back of the hand-off views, each by the tool that uses it."""

import argparse
import concurrent.futures
import csv
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")

# Sign-off's figures are met to within this much, in ps
SLACK_TOLERANCE = 5.0
# The model's port slacks agree with the netlist's to within this much, in ps
ARC_TOLERANCE = 10.0
# The hand-off SDCs' port slacks agree with the project SDCs' to within this much, in ps
PORT_TOLERANCE = 1.0
# Ports that carry no timing in a mode: the clocks and the static mode pins
QUIET_PORTS = {"clk_core", "scan_clk", "test_mode", "scan_en"}
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
TIMED_CORNERS = ["SS", "FF"]
SECTIONS = ["manifest", "lef", "liberty", "netlist", "sdc", "timing", "ports", "arcs", "gds", "pins"]

# Tcl commands that read, write or run something, and paths that leave the folder
FILE_COMMAND = re.compile(r"(?<![\w$/.-])(?:::)?(source|read_sdc|open|exec|file|glob|load|package|include|read_\w+|write_\w+)"
                          r"(?![\w/.-])")
PATH = r'[^\s\[\]{}";]*'
PATH_END = r'(?=/|[\s}"\];]|$)'
OUTSIDE_PATH = re.compile(r'(?:^|(?<=[\s{"\[;=]))(/[\w.~$-]' + PATH + '|~' + PATH + r'|\.\.' + PATH_END + PATH
                          + '|' + PATH + r'/\.\.' + PATH_END + PATH + ')')


class Results:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def note(self, section, text):
        self.lines.append(f"{section}: {text}")
        print(self.lines[-1], flush=True)

    def check(self, section, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}: {section}: {text}")
        print(self.lines[-1], flush=True)
        if not passed:
            self.failures += 1
        return passed

    def write(self):
        verdict = "VIEWS-CHECK FAIL" if self.failures else "VIEWS-CHECK PASS"
        passes = sum(line.startswith("PASS") for line in self.lines)
        self.lines.append(f"{verdict}: {passes} passed, {self.failures} failed")
        print(self.lines[-1])
        with open(self.path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")


SESSIONS = {}


def start_session(command, log, timeout, env=None):
    """Runs one tool session to its end and keeps what it printed, keyed by its log."""
    full_env = dict(os.environ)
    full_env.update(env or {})
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=full_env)
        SESSIONS[log] = (done.returncode, done.stdout + done.stderr, "")
    except subprocess.TimeoutExpired:
        SESSIONS[log] = (None, "", f"did not finish in {timeout} s")
    except OSError as error:
        SESSIONS[log] = (None, "", f"could not start: {error}")


def run_tool(results, section, name, command, log, timeout, env=None):
    """Returns the output of one tool session, or None when it did not finish."""
    if log not in SESSIONS:
        start_session(command, log, timeout, env)
    returncode, output, problem = SESSIONS[log]
    if problem:
        results.check(section, False, f"{name} {problem}")
        return None
    done = subprocess.CompletedProcess(command, returncode)
    with open(log, "w") as stream:
        stream.write(output)
    if done.returncode != 0 or "\nEND" not in "\n" + output:
        last = [line for line in output.splitlines() if line.strip()][-3:]
        results.check(section, False, f"{name} stopped (exit {done.returncode}): {' | '.join(last)}")
        return None
    return output


def openroad(script):
    return ["openroad", "-threads", "2", "-exit", "-no_splash", os.path.join(HERE, script)]


def sta(script):
    return ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, script)]


def warnings_of(output):
    return [line for line in output.splitlines() if re.search(r"\b(WARNING|Warning|ERROR|Error)\b", line)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_pins(output):
    pins = {}
    size = None
    obstructions = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["SIZE"]:
            size = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["PIN"]:
            name, direction, use, layer = fields[1:5]
            box = tuple(round(float(value), 3) for value in fields[5:9])
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            pin["shapes"].add((layer,) + box)
        elif fields[:1] == ["OBS"]:
            obstructions[fields[1]] = int(fields[2])
    return size, pins, obstructions


def signal_ports(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_manifest(results, options):
    path = os.path.join(options.views, "manifest.json")
    if not results.check("manifest", os.path.isfile(path), f"manifest {path} present"):
        return None
    with open(path) as stream:
        manifest = json.load(stream)
    listed = {entry["file"]: entry for entry in manifest["files"]}
    present = set()
    for folder, _, names in os.walk(options.views):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), options.views)
            if relative != "manifest.json":
                present.add(relative)
    results.check("manifest", present == set(listed),
                  f"{len(listed)} files listed, {len(present)} present"
                  + (f", unlisted {sorted(present - set(listed))}" if present - set(listed) else "")
                  + (f", missing {sorted(set(listed) - present)}" if set(listed) - present else ""))
    wrong = [name for name, entry in listed.items()
             if name in present and sha256(os.path.join(options.views, name)) != entry["sha256"]]
    results.check("manifest", not wrong, f"checksums of {len(listed) - len(wrong)} of {len(listed)} files match"
                  + (f", changed: {wrong}" if wrong else ""))
    results.note("manifest", f"run '{manifest['run']}', commit {manifest['commit'][:7]}, database {manifest['database']}")

    # Every SPEF is a copy of the views' own extraction
    extracted = os.path.join(options.work, "extracted.spef")
    digest = sha256(extracted) if os.path.isfile(extracted) else None
    for corner in CORNERS:
        name = f"sesia_fcp_{corner.lower()}.spef"
        if name not in listed:
            continue
        source = os.path.realpath(os.path.join(options.root, listed[name]["source"]))
        results.check("manifest", source == os.path.realpath(extracted) and listed[name]["sha256"] == digest,
                      f"{name} from {listed[name]['source']}, "
                      + ("equal to the views' own extraction" if digest else f"and {extracted} is missing"))
    return manifest


def database_pins(results, options):
    database = os.path.join(options.views, "sesia_fcp.odb")
    if not results.check("pins", os.path.isfile(database), f"database {database} present"):
        return None
    output = run_tool(results, "pins", "OpenROAD on the database", openroad("db_pins.tcl"),
                      os.path.join(options.out, "db_pins.log"), options.timeout, {"CHECK_DB": database})
    if output is None:
        return None
    size, pins, _ = parse_pins(output)
    results.note("pins", f"database {size[0]} x {size[1]} um, {len(signal_ports(pins))} signal ports, "
                 f"{len(pins) - len(signal_ports(pins))} supply ports")
    return size, pins


def check_lef(results, options, reference):
    lef = options.lef or os.path.join(options.views, "sesia_fcp.lef")
    if not results.check("lef", os.path.isfile(lef), f"LEF {lef} present"):
        return
    output = run_tool(results, "lef", "OpenROAD on the LEF", openroad("lef_pins.tcl"),
                      os.path.join(options.out, "lef.log"), options.timeout,
                      {"CHECK_TECH_LEF": TECH_LEF, "CHECK_LEF": lef})
    if output is None or reference is None:
        return
    warnings = warnings_of(output)
    results.check("lef", not warnings, f"read over {os.path.basename(TECH_LEF)} with {len(warnings)} warnings"
                  + (f": {warnings[:3]}" if warnings else ""))
    size, pins, obstructions = parse_pins(output)
    die, database = reference
    results.check("lef", size == die, f"size {size[0]} x {size[1]} um, the database's die {die[0]} x {die[1]} um")
    missing = sorted(set(database) - set(pins))
    extra = sorted(set(pins) - set(database))
    results.check("lef", not missing and not extra,
                  f"{len(pins)} pins against {len(database)} ports of the database"
                  + (f", missing {missing[:10]}" if missing else "") + (f", not in the database {extra[:10]}" if extra else ""))
    differ = [name for name in set(pins) & set(database)
              if pins[name]["shapes"] != database[name]["shapes"] or pins[name]["direction"] != database[name]["direction"]
              or pins[name]["use"] != database[name]["use"]]
    results.check("lef", not differ, f"layer, shape, direction and use agree for {len(set(pins) & set(database)) - len(differ)} pins"
                  + (f", differ: {sorted(differ)[:10]}" if differ else ""))
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers = sorted({shape[0] for pin in supplies.values() for shape in pin["shapes"]})
    results.check("lef", set(supplies) == {"VDD", "VSS"} and layers == ["M7"],
                  f"supply pins {sorted(supplies)} on {layers}, "
                  + ", ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items())))
    results.check("lef", bool(obstructions), f"obstructions on {', '.join(sorted(obstructions))}")


def check_liberty(results, options, reference):
    libraries = sorted(glob.glob(os.path.join(options.views, "sesia_fcp_*_*.lib")))
    if not results.check("liberty", len(libraries) == 6, f"{len(libraries)} timing views (func and shift at SS, TT and FF)"):
        if not libraries:
            return
    arcs_by_library = {}
    for library in libraries:
        name = os.path.basename(library)
        output = run_tool(results, "liberty", f"OpenSTA on {name}", sta("liberty_ports.tcl"),
                          os.path.join(options.out, f"liberty_{name}.log"), options.timeout, {"CHECK_LIBERTY": library})
        if output is None:
            continue
        warnings = warnings_of(output)
        ports = {}
        for line in output.splitlines():
            fields = line.split()
            if fields[:1] == ["PORT"]:
                ports[fields[1]] = (fields[2], int(fields[3]))
        arcs_by_library[name] = ports
        if reference is None:
            continue
        _, database = reference
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
        expected = {port: ("power" if pin["use"] == "POWER" else "ground" if pin["use"] == "GROUND"
                           else direction[pin["direction"]]) for port, pin in database.items()}
        seen = {port: value[0] for port, value in ports.items()}
        wrong = sorted(port for port in set(expected) | set(seen) if expected.get(port) != seen.get(port))
        bare = sorted(port for port, (kind, count) in ports.items()
                      if count == 0 and kind in ("input", "output") and port not in QUIET_PORTS)
        results.check("liberty", not warnings and not wrong,
                      f"{name}: {len(warnings)} warnings, {len(ports)} ports against {len(expected)} of the database"
                      + (f", differ: {wrong[:10]}" if wrong else "") + (f", {warnings[:2]}" if warnings else ""))
        results.note("liberty", f"{name}: {sum(count for _, count in ports.values()) // 2} arcs, "
                     f"{len(bare)} data ports without one: {' '.join(bare)}")
    return arcs_by_library


def write_wrapper(views, path):
    declarations = []
    with open(os.path.join(views, "sesia_fcp.v")) as stream:
        for line in stream:
            if re.match(r"^\s*(input|output|inout)\b", line):
                declarations.append(line.strip())
            elif declarations and not line.strip().startswith(("input", "output", "inout")) and line.strip():
                break
    names = [re.sub(r"[;\s]+$", "", declaration).split()[-1] for declaration in declarations]
    with open(path, "w") as stream:
        stream.write("module sesia_fcp_wrapper (%s);\n" % ", ".join(names))
        for declaration in declarations:
            stream.write(f"  {declaration}\n")
        stream.write("  sesia_fcp u_block (%s);\n" % ", ".join(f".{name}({name})" for name in names))
        stream.write("endmodule\n")
    return len(names)


def slack_table(output):
    slacks = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["SLACK"]:
            slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
    return slacks


def interface(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix, label in (("noc_credit", "credit return"), ("noc_", "ingress link"), ("mac_", "egress"),
                          ("axi_", "AXI4-Lite"), ("time_", "time base"), ("scan_", "scan"), ("spine_sync", "sync")):
        if base.startswith(prefix):
            return label
    return "resets"


def arcs_environment(options, mode, corner):
    return {"CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_VIEWS": options.views,
            "CHECK_LIB_DIR": os.path.join(options.work, "lib"),
            "CHECK_MODEL_SDC": os.path.join(options.work, f"model_{mode}.sdc"),
            "CHECK_LIBERTY": os.path.join(options.views, f"sesia_fcp_{mode}_{corner.lower()}.lib"),
            "CHECK_WRAPPER": os.path.join(options.out, "wrapper.v")}


def timing_environment(options, mode, corner, constraints="handoff"):
    return {"CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_VIEWS": options.views, "CHECK_CONSTRAINTS": constraints,
            "CHECK_ROOT": options.root, "CHECK_LIB_DIR": os.path.join(options.work, "lib"), "CHECK_OUT": options.out}


def timing_log(options, mode, corner, constraints="handoff"):
    prefix = "timing" if constraints == "handoff" else "timing_project"
    return os.path.join(options.out, f"{prefix}_{mode}_{corner}.log")


def handoff_sdc(options, mode, corner):
    return os.path.join(options.views, f"sesia_fcp_{mode}_{corner.lower()}.sdc")


def sdc_reads_environment(options, mode, corner):
    return {"CHECK_CORNER": corner, "CHECK_VIEWS": options.views, "CHECK_LIB_DIR": os.path.join(options.work, "lib"),
            "CHECK_SDC": os.path.basename(handoff_sdc(options, mode, corner))}


def check_sdc_text(results, options, mode, corner):
    section = "sdc"
    path = handoff_sdc(options, mode, corner)
    name = os.path.basename(path)
    if not results.check(section, os.path.isfile(path), f"{mode} {corner}: {name} present"):
        return
    with open(path) as stream:
        lines = stream.read().splitlines()
    commands = 0
    findings = 0
    comment = False
    for number, line in enumerate(lines, 1):
        # A comment goes on over a line that ends in a backslash.
        continued = line.endswith("\\")
        if comment or line.lstrip().startswith("#"):
            comment = continued
            continue
        if line.strip():
            commands += 1
        words = [match.group(1) for match in FILE_COMMAND.finditer(line)]
        paths = [match.group(1) for match in OUTSIDE_PATH.finditer(line)]
        if words or paths:
            findings += 1
            found = [f"command {word}" for word in words] + [f"path {path}" for path in paths]
            results.check(section, False, f"{mode} {corner}: {name} line {number} reads outside the folder "
                          f"({', '.join(found)}): {line.strip()[:160]}")
    if not findings:
        results.check(section, commands > 0, f"{mode} {corner}: {name} has {commands} command lines, none with a file "
                      "command or a path out of the folder")


def check_sdc_reads(results, options, mode, corner):
    section = "sdc"
    path = handoff_sdc(options, mode, corner)
    name = os.path.basename(path)
    if not os.path.isfile(path):
        results.check(section, False, f"{mode} {corner}: OpenSTA can't read {name}, which is missing")
        return
    output = run_tool(results, section, f"OpenSTA reading {name}", sta("sdc_reads.tcl"),
                      os.path.join(options.out, f"sdc_reads_{mode}_{corner}.log"), options.timeout,
                      sdc_reads_environment(options, mode, corner))
    if output is None:
        return
    warnings = [line for line in warnings_of(output) if "STA-1212" not in line]
    results.check(section, not warnings, f"{mode} {corner}: {name} read over the netlist with {len(warnings)} warnings"
                  + (f": {warnings[:3]}" if warnings else ""))
    folder = os.path.realpath(options.views)
    touched = {}
    for line in output.splitlines():
        if line.startswith("TOUCHED "):
            command, _, target = line[len("TOUCHED "):].partition(" | ")
            touched.setdefault(target, set()).add(command)
    inside = {target for target in touched
              if os.path.isabs(target) and os.path.commonpath([os.path.realpath(target), folder]) == folder}
    outside = sorted(set(touched) - inside)
    # The SDC's own read must show up, or the watch saw nothing.
    if not results.check(section, os.path.realpath(path) in {os.path.realpath(target) for target in inside},
                         f"{mode} {corner}: the watch on OpenSTA's file commands saw {name} itself read"):
        return
    if outside:
        results.check(section, False, f"{mode} {corner}: {name} touched files outside {folder}: "
                      + ", ".join(f"{target} ({' '.join(sorted(touched[target]))})" for target in outside[:10]))
    else:
        results.check(section, True, f"{mode} {corner}: {name} touched only files in the hand-off folder: "
                      + " ".join(sorted(os.path.basename(target) for target in inside)))


def port_figures(output):
    """The slack of every port and check, the number of ports the session counted, and the lines it could not read."""
    figures = {}
    count = None
    unread = []
    for line in output.splitlines():
        if line.startswith("PORTS "):
            count = int(line.split()[1]) if re.fullmatch(r"PORTS \d+", line) else None
            if count is None:
                unread.append(line)
        elif line.startswith("PORT "):
            match = re.fullmatch(r"PORT (\S+) (input|output) (setup|hold) (none|-?\d+\.\d+)", line)
            if not match or (match.group(1), match.group(3)) in figures:
                unread.append(line)
                continue
            value = None if match.group(4) == "none" else float(match.group(4))
            figures[(match.group(1), match.group(3))] = (match.group(2), value)
    return figures, count, unread


def check_ports(results, options, mode, corner):
    section = "ports"
    handoff = run_tool(results, section, f"OpenSTA with the hand-off SDC, {mode} {corner}", sta("timing.tcl"),
                       timing_log(options, mode, corner), options.timeout, timing_environment(options, mode, corner))
    project = run_tool(results, section, f"OpenSTA with the project SDC, {mode} {corner}", sta("timing.tcl"),
                       timing_log(options, mode, corner, "project"), options.timeout,
                       timing_environment(options, mode, corner, "project"))
    if handoff is None or project is None:
        return
    sides = {"hand-off": port_figures(handoff), "project": port_figures(project)}
    problems = []
    for side, (figures, count, unread) in sides.items():
        if unread:
            problems.append(f"{len(unread)} lines of the {side} dump unread: {unread[:3]}")
        if count is None:
            problems.append(f"the {side} dump gives no port count")
        elif len(figures) != 2 * count:
            problems.append(f"the {side} dump has {len(figures)} figures for {count} ports")
    first, second = sides["hand-off"][0], sides["project"][0]
    for side, keys in (("hand-off", set(second) - set(first)), ("project", set(first) - set(second))):
        if keys:
            problems.append(f"missing in the {side} dump: {[' '.join(key) for key in sorted(keys)[:10]]}")
    if not results.check(section, not problems and bool(first),
                         f"{mode} {corner}: {len(first)} hand-off and {len(second)} project port figures"
                         + (", " + "; ".join(problems) if problems else "")):
        return

    table = os.path.join(options.out, f"ports_{mode}_{corner}.csv")
    rows = []
    worst = None
    beyond = []
    single = []
    for key in sorted(first):
        direction, value = first[key]
        other = second[key][1]
        difference = None if value is None or other is None else value - other
        if (value is None) != (other is None):
            single.append(f"{key[0]} {key[1]} ({'hand-off' if value is not None else 'project'} only)")
        if difference is not None:
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > PORT_TOLERANCE:
                beyond.append((abs(difference), f"{key[0]} {key[1]} {difference:+.3f}"))
        rows.append([key[0], direction, key[1], "none" if value is None else f"{value:.3f}",
                     "none" if other is None else f"{other:.3f}", "" if difference is None else f"{difference:.3f}"])
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "direction", "check", "handoff_ps", "project_ps", "difference_ps"])
        writer.writerows(rows)

    unconstrained = sum(first[key][1] is None and second[key][1] is None for key in first)
    results.check(section, not single,
                  f"{mode} {corner}: {len(first)} port figures, {unconstrained} without a constrained path under both SDCs"
                  + (f", constrained under one only: {single[:10]}" if single else ""))
    if worst is None:
        results.check(section, False, f"{mode} {corner}: no port has a constrained path to compare")
        return
    beyond.sort(key=lambda item: (-item[0], item[1]))
    results.check(section, not beyond,
                  f"{mode} {corner}: hand-off less project SDC up to {worst[0]:+.3f} ps ({worst[1][0]} {worst[1][1]}), "
                  f"allowed {PORT_TOLERANCE:.0f} ps"
                  + (f", {len(beyond)} beyond: {', '.join(text for _, text in beyond[:12])}" if beyond else "")
                  + f"; table {os.path.basename(table)}")


def check_arcs(results, options, mode, corner):
    section = "arcs"
    library = os.path.join(options.views, f"sesia_fcp_{mode}_{corner.lower()}.lib")
    model_sdc = os.path.join(options.work, f"model_{mode}.sdc")
    for path in (library, model_sdc):
        if not results.check(section, os.path.isfile(path), f"{path} present"):
            return
    environment = arcs_environment(options, mode, corner)
    netlist = run_tool(results, section, f"OpenSTA on the netlist, {mode} {corner}", sta("arcs_netlist.tcl"),
                       os.path.join(options.out, f"arcs_netlist_{mode}_{corner}.log"), options.timeout, environment)
    model = run_tool(results, section, f"OpenSTA on the model, {mode} {corner}", sta("arcs_model.tcl"),
                     os.path.join(options.out, f"arcs_model_{mode}_{corner}.log"), options.timeout, environment)
    if netlist is None or model is None:
        return
    warnings = warnings_of(model)
    results.check(section, not warnings, f"{mode} {corner}: the model links in a wrapper with {len(warnings)} warnings"
                  + (f": {warnings[:3]}" if warnings else ""))
    block = slack_table(netlist)
    cell = slack_table(model)
    shared = {}
    for line in netlist.splitlines():
        fields = line.split()
        if fields[:1] == ["SHARED"]:
            shared[fields[1]] = fields[2]
    presence = sorted(key for key in set(block) | set(cell) if (block.get(key) is None) != (cell.get(key) is None))
    results.check(section, not presence,
                  f"{mode} {corner}: {sum(value is not None for value in block.values())} port checks timed in the netlist, "
                  f"{sum(value is not None for value in cell.values())} in the model"
                  + (f", timed in only one: {[' '.join(key) for key in presence[:8]]}" if presence else ""))
    worst = {}
    for key, value in block.items():
        if value is None or cell.get(key) is None:
            continue
        difference = cell[key] - value
        if key[0] in shared:
            results.note(section, f"{mode} {corner} {key[0]} {key[1]}: model less netlist {difference:+.1f} ps, "
                         f"not judged, because it is buffered from the net of output {shared[key[0]]}")
            continue
        label = (interface(key[0]), key[1], "in" if key[0] in options.inputs else "out")
        if label not in worst or abs(difference) > abs(worst[label][0]):
            worst[label] = (difference, key[0], value, cell[key])
    for label, (difference, port, value, model_value) in sorted(worst.items()):
        # The model keeps one clock-to-output delay, the latest, for hold as well.
        allowed = ARC_TOLERANCE if not (label[1] == "hold" and label[2] == "out") else None
        text = (f"{mode} {corner} {label[0]} {label[2]}puts {label[1]}: model less netlist up to {difference:+.1f} ps "
                f"({port}: netlist {value:.1f}, model {model_value:.1f})")
        if allowed is None:
            results.note(section, text + ", the model's hold uses the latest clock-to-output")
        else:
            results.check(section, abs(difference) <= allowed, text + f", allowed {allowed:.0f}")


def check_timing(results, options, report, mode, corner):
    section = "timing"
    environment = timing_environment(options, mode, corner)
    output = run_tool(results, section, f"OpenSTA on netlist, SPEF and SDC, {mode} {corner}", sta("timing.tcl"),
                      timing_log(options, mode, corner), options.timeout, environment)
    if output is None:
        return
    match = re.search(r"^PARASITICS (\d+) unannotated drivers, (\d+) of them with loads: (.*)$", output, re.M)
    if not match:
        results.check(section, False, f"{mode} {corner}: OpenSTA wrote no parasitics count")
    else:
        results.check(section, match.group(2) == "0",
                      f"{mode} {corner}: SPEF annotates every loaded net ({match.group(1)} drivers without load "
                      f"and without parasitics){'' if match.group(2) == '0' else ', missing: ' + match.group(3)}")
    warnings = [line for line in warnings_of(output) if "STA-1212" not in line]
    results.check(section, not warnings, f"{mode} {corner}: netlist, SPEF and SDC read with {len(warnings)} warnings"
                  + (f": {warnings[:3]}" if warnings else ""))
    words = [line.split()[1] for line in output.splitlines() if line.split()[:1] == ["WORST"]]
    if sorted(words) != ["hold", "setup"]:
        results.check(section, False, f"{mode} {corner}: OpenSTA wrote worst paths for {words}, not setup and hold")
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] != ["WORST"]:
            continue
        word, slack, start, end = fields[1], float(fields[2]), fields[3], fields[4]
        key = f"{word}_slack_{mode}_{corner}_ns"
        if report is None or key not in report["figures"]:
            results.check(section, False, f"{mode} {corner} {word}: {slack:.1f} ps, and sign-off's report has no {key}")
            continue
        signoff = report["figures"][key] * 1000.0
        results.check(section, abs(slack - signoff) <= SLACK_TOLERANCE,
                      f"{mode} {corner} {word}: {slack:.1f} ps, sign-off {signoff:.1f} ps, "
                      f"{start} to {end}")


def check_gds(results, options, reference):
    gds = os.path.join(options.views, "sesia_fcp.gds")
    if not results.check("gds", os.path.isfile(gds), f"GDS {gds} present"):
        return
    script = os.path.join(options.out, "gds_top.py")
    with open(script, "w") as stream:
        stream.write(
            "import klayout.db as db\n"
            "layout = db.Layout()\n"
            f"layout.read({gds!r})\n"
            "tops = layout.top_cells()\n"
            "box = tops[0].dbbox() if tops else None\n"
            "print('TOP', ' '.join(cell.name for cell in tops))\n"
            "print('BOX', box.left, box.bottom, box.right, box.top)\n"
            "print('CELLS', layout.cells())\n"
            "print('END')\n")
    output = run_tool(results, "gds", "KLayout on the GDS", ["klayout", "-b", "-r", script],
                      os.path.join(options.out, "gds.log"), options.timeout)
    if output is None:
        return
    tops = re.search(r"^TOP (.*)$", output, re.M).group(1).split()
    box = [float(value) for value in re.search(r"^BOX (.*)$", output, re.M).group(1).split()]
    results.check("gds", tops == ["sesia_fcp"], f"top cells {tops}")
    if reference is not None:
        die = reference[0]
        inside = box[0] >= -0.001 and box[1] >= -0.001 and box[2] <= die[0] + 0.001 and box[3] <= die[1] + 0.001
        results.check("gds", inside, f"layout spans {box[0]:.3f}, {box[1]:.3f} to {box[2]:.3f}, {box[3]:.3f} um, "
                      f"inside the die of {die[0]} x {die[1]} um")


def check_pins(results, options):
    table = os.path.join(options.work, "pin_order.rst")
    committed = os.path.join(options.root, "doc", "pin_order.rst")
    if not results.check("pins", os.path.isfile(table) and os.path.isfile(committed), f"{table} and {committed} present"):
        return
    with open(table) as first, open(committed) as second:
        results.check("pins", first.read() == second.read(),
                      "doc/pin_order.rst is the table of this database (else run make pin-order)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--only", default=",".join(SECTIONS))
    parser.add_argument("--lef", default="", help="a LEF in place of the hand-off folder's")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    options = parser.parse_args()
    options.views = os.path.abspath(options.views)
    options.work = os.path.abspath(options.work)
    options.out = os.path.abspath(options.out)
    options.root = os.path.dirname(os.path.dirname(HERE))
    os.makedirs(options.out, exist_ok=True)
    sections = options.only.split(",")
    modes = options.modes.split(",")
    corners = options.corners.split(",")
    if set(modes) - set(MODES) or set(corners) - set(CORNERS):
        parser.error(f"modes are {MODES} and corners {CORNERS}")
    timed = [(mode, corner) for mode in modes for corner in corners if corner in TIMED_CORNERS]
    results = Results(os.path.join(options.out, "results.txt"))

    report = None
    if {"timing"} & set(sections):
        if results.check("timing", os.path.isfile(options.signoff_report), f"sign-off report {options.signoff_report} present"):
            with open(options.signoff_report) as stream:
                report = json.load(stream)

    if "manifest" in sections:
        check_manifest(results, options)
    reference = database_pins(results, options) if {"lef", "liberty", "gds"} & set(sections) else None
    if reference is not None:
        options.inputs = {name for name, pin in reference[1].items() if pin["direction"] == "INPUT"}
    else:
        options.inputs = set()
    if "lef" in sections:
        check_lef(results, options, reference)
    if "liberty" in sections:
        check_liberty(results, options, reference)
    if "pins" in sections:
        check_pins(results, options)
    if "gds" in sections:
        check_gds(results, options, reference)
    # The long sessions run side by side first, and the checks below read their output.
    sessions = []
    if {"timing", "ports"} & set(sections):
        for mode, corner in timed:
            sessions.append((sta("timing.tcl"), timing_log(options, mode, corner), timing_environment(options, mode, corner)))
    if "ports" in sections:
        for mode, corner in timed:
            sessions.append((sta("timing.tcl"), timing_log(options, mode, corner, "project"),
                             timing_environment(options, mode, corner, "project")))
    if "arcs" in sections:
        for mode, corner in timed:
            wrapper = os.path.join(options.out, "wrapper.v")
            write_wrapper(options.views, wrapper)
            environment = arcs_environment(options, mode, corner)
            sessions.append((sta("arcs_netlist.tcl"), os.path.join(options.out, f"arcs_netlist_{mode}_{corner}.log"), environment))
            sessions.append((sta("arcs_model.tcl"), os.path.join(options.out, f"arcs_model_{mode}_{corner}.log"), environment))
    if "sdc" in sections:
        for mode in modes:
            for corner in corners:
                if os.path.isfile(handoff_sdc(options, mode, corner)):
                    sessions.append((sta("sdc_reads.tcl"), os.path.join(options.out, f"sdc_reads_{mode}_{corner}.log"),
                                     sdc_reads_environment(options, mode, corner)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for command, log, environment in sessions:
            pool.submit(start_session, command, log, options.timeout, environment)

    if "sdc" in sections:
        for mode in modes:
            for corner in corners:
                check_sdc_text(results, options, mode, corner)
                check_sdc_reads(results, options, mode, corner)
    if "timing" in sections:
        for mode, corner in timed:
            check_timing(results, options, report, mode, corner)
    if "ports" in sections:
        for mode, corner in timed:
            check_ports(results, options, mode, corner)
    if "arcs" in sections:
        for mode, corner in timed:
            check_arcs(results, options, mode, corner)

    results.write()
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
