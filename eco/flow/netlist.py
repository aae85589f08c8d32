"""Netlist work of the functional ECO: register comparison, fan-in cones and the patch plan."""
import argparse
import gzip
import json
import os
import random
import re
import subprocess
from collections import defaultdict

SIGNATURE_BITS = 4096
MASK = (1 << SIGNATURE_BITS) - 1
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32")


# Liberty

def liberty_files(platform, corner="SS"):
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in LIBERTY_GROUPS:
            date = {"INVBUF": "220122", "SEQ": "220123"}.get(group, "211120")
            name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
            files.append(f"{platform}/lib/NLDM/{name}" + ("" if group == "SEQ" else ".gz"))
    return files + [f"{platform}/lib/NLDM/{master}.lib" for master in MACRO_MASTERS]


def read_liberty(paths):
    """Pin directions and output functions of every cell, and the kind of each sequential cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as lines:
            for line in lines:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "kind": "comb"})
                    pin = None
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match and cell is not None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None:
                    if re.match(r'ff\s*\(', text):
                        cell["kind"] = "flop"
                    elif re.match(r'latch\s*\(', text) and cell["kind"] == "comb":
                        cell["kind"] = "latch"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "gate"
                    if pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                        if match:
                            cell["pins"][pin] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match:
                            cell["functions"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def compile_function(expression, inputs):
    """A Liberty function of sums of products as a Python function of bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()01^]|\S", expression)
    code = []
    for token in tokens:
        if token == "!":
            code.append("~")
        elif token == "*":
            code.append("&")
        elif token == "+":
            code.append("|")
        elif token == "0":
            code.append("0")
        elif token == "1":
            code.append("MASK")
        elif token in "()":
            code.append(token)
        elif token in inputs:
            code.append(token)
        else:
            raise ValueError(f"unexpected token {token!r} in function {expression!r}")
    return eval(f"lambda {', '.join(inputs)}: ({' '.join(code)}) & MASK", {"MASK": MASK})


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = [("const", 0 if digit in "0xz" else 1) for digit in digits]
    elif base == "h":
        bits = []
        for digit in digits:
            number = 0 if digit in "xz" else int(digit, 16)
            bits += [("const", (number >> shift) & 1) for shift in (3, 2, 1, 0)]
    else:
        number = int(digits)
        bits = [("const", (number >> shift) & 1) for shift in range(width - 1, -1, -1)]
    bits = [("const", 0)] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Netlist:
    """A flat structural netlist at bit level. A net bit is (name, index), index None for a scalar."""

    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.alias = {}
        self.parse(tokenize(open(path).read()))

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if right[0] == "const":
            self.alias[left] = right
        else:
            self.alias[right] = left

    def bits_of(self, name, high=None, low=None):
        if high is None:
            if name not in self.ranges:
                return [(name, None)]
            high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            return constant_bits(token), position + 1
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                return self.bits_of(name, high, low), position + 5
            return [(name, high)], position + 3
        return self.bits_of(name), position

    def parse(self, tokens):
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = plain(tokens[position])
                    if span:
                        self.ranges[name] = span
                    if token != "wire" and token != "reg":
                        self.ports[name] = token
                    position += 1
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif token == "assign":
                left, position = self.expression(tokens, position + 1)
                right, position = self.expression(tokens, position + 1)
                for bit_left, bit_right in zip(left, right):
                    self.union(bit_left, bit_right)
                position += 1
            else:
                master = token
                name = plain(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = self.expression(tokens, position)
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                self.cells.append((name, master, pins))
                position += 2


def base_name(name):
    """A register's name without the suffix that Yosys gives its flip-flop type."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


class Design:
    """A netlist with its cells classified, its drivers known and its nets simulated."""

    def __init__(self, path, liberty):
        self.netlist = Netlist(path)
        net = self.netlist.find
        self.liberty = liberty
        self.registers = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.combinational = []
        self.cut = {}
        for index, (name, master, pins) in enumerate(self.netlist.cells):
            cell = liberty.get(master)
            kind = "macro" if master.startswith("fakeram") else (cell["kind"] if cell else "physical")
            if kind == "physical" and any(pins.values()):
                raise RuntimeError(f"{name}: no Liberty view of {master}")
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin, "input") if cell else "input"
                count = len(bits)
                for offset, bit in enumerate(bits):
                    bit = net(bit)
                    if bit[0] == "const":
                        continue
                    key = (pin, count - 1 - offset if count > 1 else None)
                    if direction == "output":
                        self.driver[bit] = (index, key)
                    else:
                        self.loads[bit].append((index, key))
            if kind == "flop":
                self.registers[base_name(name)] = index
            elif kind == "comb":
                self.combinational.append(index)
        for name, direction in self.netlist.ports.items():
            if direction == "input":
                for bit in self.netlist.bits_of(name):
                    self.driver[net(bit)] = ("port", bit)

    def kind(self, index):
        master = self.netlist.cells[index][1]
        if master.startswith("fakeram"):
            return "macro"
        cell = self.liberty.get(master)
        return cell["kind"] if cell else "physical"

    def pin_net(self, index, pin):
        bits = self.netlist.cells[index][2].get(pin, [])
        return self.netlist.find(bits[0]) if bits else None

    def cut_key(self, bit):
        """The name of a cut point shared by every netlist of the design, or None inside logic."""
        source = self.driver.get(bit)
        if bit[0] == "const":
            return f"const {bit[1]}"
        if source is None:
            return f"undriven {bit[0]} {bit[1]}"
        if source[0] == "port":
            return f"port {source[1][0]} {source[1][1]}"
        index, (pin, offset) = source
        name, master, pins = self.netlist.cells[index]
        kind = self.kind(index)
        if kind == "flop":
            return f"register {base_name(name)} {pin}"
        if kind in ("macro", "latch", "gate"):
            return f"{kind} {name} {pin} {offset}"
        return None

    def simulate(self):
        """Random bit vectors on the cut points, seeded by name, and the logic evaluated in order."""
        values = {}
        functions = {}
        order = []
        state = {}
        for index in self.combinational:
            state[index] = 0
        stack = []
        for start in self.combinational:
            if state[start]:
                continue
            stack.append((start, False))
            while stack:
                index, done = stack.pop()
                if done:
                    if state[index] == 1:
                        state[index] = 2
                        order.append(index)
                    continue
                if state[index]:
                    continue
                state[index] = 1
                stack.append((index, True))
                master = self.netlist.cells[index][1]
                for pin, bits in self.netlist.cells[index][2].items():
                    if self.liberty[master]["pins"].get(pin) == "output" or not bits:
                        continue
                    source = self.driver.get(self.netlist.find(bits[0]))
                    if source and source[0] != "port" and state.get(source[0]) == 0:
                        stack.append((source[0], False))
        for index in order:
            name, master, pins = self.netlist.cells[index]
            cell = self.liberty[master]
            for pin, expression in cell["functions"].items():
                inputs = sorted(p for p, d in cell["pins"].items() if d == "input")
                if (master, pin) not in functions:
                    functions[(master, pin)] = compile_function(expression, inputs)
                arguments = [self.value(values, self.pin_net(index, p)) for p in inputs]
                output = self.pin_net(index, pin)
                if output is not None:
                    values[output] = functions[(master, pin)](*arguments)
        self.values = values

    def value(self, values, bit):
        if bit is None:
            return 0
        if bit in values:
            return values[bit]
        if bit[0] == "const":
            return MASK if bit[1] else 0
        key = self.cut_key(bit)
        if key is None:
            raise RuntimeError(f"net {bit} is read before its driver is evaluated")
        values[bit] = random.Random(key).getrandbits(SIGNATURE_BITS)
        return values[bit]

    def fanin_cone(self, bit):
        """Combinational cells behind a net, up to registers, ports, macros and latches."""
        seen = set()
        stack = [bit]
        while stack:
            source = self.driver.get(stack.pop())
            if source is None or source[0] == "port" or source[0] in seen or self.kind(source[0]) != "comb":
                continue
            seen.add(source[0])
            for pin, bits in self.netlist.cells[source[0]][2].items():
                if self.liberty[self.netlist.cells[source[0]][1]]["pins"].get(pin) == "input" and bits:
                    stack.append(self.netlist.find(bits[0]))
        return seen


# Miter
# The comparison is combinational, at cut points shared by both netlists:
# ports, each register's state (by its name without the type suffix), and
# the outputs of macros and clock gates. Each point to compare (a register's
# next state, a macro or clock gate input, an output port, or a pair of nets
# offered for reuse) gives one output of the miter, the difference of its two
# sides. ABC's SAT sweeping then reduces every proved output to constant 0;
# an output that is left, disproved or undecided, counts as differing.

def escape(name):
    return "\\" + name.replace(" ", "|") + " "


def compared_points(design):
    """Next states, macro and clock gate inputs and output ports, by name."""
    netlist = design.netlist
    points = {}
    for index, (name, master, pins) in enumerate(netlist.cells):
        kind = design.kind(index)
        if kind == "flop":
            points[f"next {base_name(name)}"] = netlist.find(pins["D"][0])
        elif kind in ("macro", "gate"):
            cell = design.liberty.get(master, {"pins": {}})
            for pin, bits in pins.items():
                if cell["pins"].get(pin, "input") != "input" or pin in ("CLK", "clk"):
                    continue
                for offset, bit in enumerate(bits):
                    offset = len(bits) - 1 - offset if len(bits) > 1 else None
                    points[f"{kind}_in {name} {pin} {offset}"] = netlist.find(bit)
    for name, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.bits_of(name):
                points[f"port {name} {bit[1]}"] = netlist.find(bit)
    return points


def write_side(design, prefix, shared, inputs, out):
    """One netlist's logic into the miter, with its nets named by prefix or by shared cut point."""
    netlist = design.netlist
    names = {}

    def net(bit):
        bit = netlist.find(bit)
        if bit[0] == "const":
            return f"1'b{bit[1]}"
        if bit not in names:
            key = design.cut_key(bit)
            if key is None or key.startswith(("register", "undriven", "latch")):
                names[bit] = f"{prefix}{len(names)}"
            else:
                names[bit] = escape(key)
                inputs.add(names[bit])
        return names[bit]

    lines = []
    for index, (name, master, pins) in enumerate(netlist.cells):
        kind = design.kind(index)
        if kind == "comb":
            connections = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in pins.items() if bits)
            lines.append(f"  {master} {prefix}c{index} ({connections});")
        elif kind == "flop":
            base = base_name(name)
            state = escape(f"state {base}") if base in shared else escape(f"state {prefix} {base}")
            inputs.add(state)
            for pin, polarity in (("QN", "~"), ("Q", "")):
                if pins.get(pin):
                    lines.append(f"  assign {net(pins[pin][0])} = {polarity}{state};")
    out.write("\n".join(lines) + "\n")
    return net, names


def write_miter(old, new, pairs, path):
    """pairs: name -> (old bit, new bit)"""
    shared = set(old.registers) & set(new.registers)
    inputs = set()
    body = open(path + ".body", "w")
    old_net, old_names = write_side(old, "g", shared, inputs, body)
    new_net, new_names = write_side(new, "t", shared, inputs, body)
    outputs = []
    for number, (name, (old_bit, new_bit)) in enumerate(pairs.items()):
        body.write(f"  assign d{number} = {old_net(old_bit)} ^ {new_net(new_bit)};\n")
        outputs.append(f"d{number}")
    body.close()
    for name, direction in old.netlist.ports.items():
        if direction == "input":
            for bit in old.netlist.bits_of(name):
                inputs.add(escape(f"port {name} {bit[1]}"))
    with open(path, "w") as out:
        out.write(f"module miter ({', '.join(sorted(inputs) + outputs)});\n")
        out.write("".join(f"  input {name};\n" for name in sorted(inputs)))
        out.write("".join(f"  output {name};\n" for name in outputs))
        wires = (set(old_names.values()) | set(new_names.values())) - inputs
        out.write("".join(f"  wire {name};\n" for name in sorted(wires)))
        out.write(open(path + ".body").read())
        out.write("endmodule\n")
    os.remove(path + ".body")


def read_aiger_outputs(path):
    """Output literals of an AIGER file, whose header and outputs are text even in binary form."""
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline()) for _ in range(outputs)]


def prove(work, old, new, pairs, log):
    """Names of the pairs not proved equal."""
    os.makedirs(work, exist_ok=True)
    pairs = dict(pairs)
    write_miter(old, new, pairs, f"{work}/miter.v")
    environment = dict(os.environ, MITER=f"{work}/miter.v", MITER_AIG=f"{work}/miter.aig", SWEPT_AIG=f"{work}/swept.aig",
                       EQUIV_LIBERTY=" ".join(f for f in liberty_files(os.environ["PLATFORM_DIR"]) if "asap7sc7p5t" in f and "SEQ" not in f))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "equiv.tcl")
    with open(log, "w") as out:
        subprocess.run(["yosys", "-c", script], env=environment, stdout=out, stderr=subprocess.STDOUT, check=True)
    outputs = {}
    for line in open(f"{work}/miter.map"):
        fields = line.split()
        if fields[0] == "output":
            outputs[int(fields[1])] = fields[3]
    literals = read_aiger_outputs(f"{work}/swept.aig")
    names = list(pairs)
    return {names[int(outputs[position][1:])] for position, literal in enumerate(literals) if literal != 0}


def informative(value):
    population = bin(value).count("1")
    return 16 <= population <= SIGNATURE_BITS - 16


def internal_matches(old, new, preference=None):
    """Nets of the new netlist paired with old nets of the same value on every random vector."""
    candidates = defaultdict(list)
    for bit, value in old.values.items():
        source = old.driver.get(bit)
        if source is None or source[0] == "port" or old.kind(source[0]) != "comb" or not informative(value):
            continue
        candidates[value].append(bit)
    matches = {}
    for bit, value in new.values.items():
        source = new.driver.get(bit)
        if source is None or source[0] == "port" or new.kind(source[0]) != "comb" or value not in candidates:
            continue
        choices = candidates[value]
        if preference:
            choices = sorted(choices, key=lambda old_bit: preference(bit, old_bit))
        matches[f"match {len(matches)}"] = (choices[0], bit)
    return matches


# Register comparison

def diff(arguments):
    liberty = read_liberty(liberty_files(os.environ["PLATFORM_DIR"]))
    old = Design(arguments.old, liberty)
    new = Design(arguments.new, liberty)
    old.simulate()
    new.simulate()
    old_points = compared_points(old)
    new_points = compared_points(new)
    pairs = {name: (old_points[name], new_points[name]) for name in old_points if name in new_points}
    unproven = prove(arguments.work, old, new, pairs, f"{arguments.work}/equiv.log")

    # Simulation as a cross-check: a point whose sides differ on some random
    # vector must be among the unproven ones.
    simulated = set()
    for name, (old_bit, new_bit) in pairs.items():
        if old.value(old.values, old_bit) != new.value(new.values, new_bit):
            simulated.add(name)
    if simulated - unproven:
        raise RuntimeError(f"proved equal but simulated different: {sorted(simulated - unproven)[:5]}")
    differing = sorted(name[5:] for name in unproven if name.startswith("next "))
    others = sorted(name for name in unproven if not name.startswith("next "))
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    unmatched = sorted(set(old_points) ^ set(new_points))
    unmatched = [name for name in unmatched if not name.startswith("next ")]

    rows = []
    for base in sorted(set(differing) | set(added)):
        cone = new.fanin_cone(new.pin_net(new.registers[base], "D"))
        reason = "new" if base in added else "next state differs"
        simulated_too = "" if base in added or f"next {base}" in simulated else " (not on the random vectors)"
        rows.append((base, new.netlist.cells[new.registers[base]][0], reason + simulated_too, len(cone)))
    json.dump({"differing": differing, "added": added, "removed": removed, "other": others + unmatched,
               "names": {base: name for base, name, _, _ in rows}},
              open(arguments.json, "w"), indent=1)
    with open(arguments.report, "w") as out:
        out.write(f"# Registers of {arguments.new} whose next state differs from {arguments.old}\n")
        out.write(f"registers {len(old.registers)} before {len(new.registers)} after\n")
        out.write(f"points compared {len(pairs)}, not proved {len(unproven)}, of which {len(simulated)} differ on random vectors\n")
        out.write(f"registers differing {len(differing)} added {len(added)} removed {len(removed)}, other points {len(others) + len(unmatched)}\n\n")
        out.write(f"{'register':52} {'reason':20} cone cells\n")
        for base, name, reason, size in rows:
            out.write(f"{name:52} {reason:20} {size}\n")
        for base in removed:
            out.write(f"{base:52} {'removed':20} -\n")
        for name in others + unmatched:
            out.write(f"{name:52} {'point differs':20} -\n")


def check(arguments):
    """The patched database against the patched synthesis: every point but
    the scan outputs, which the chains drive, must be proved equal."""
    diff(arguments)
    result = json.load(open(arguments.json))
    left = result["differing"] + result["added"] + result["removed"]
    left += [name for name in result["other"] if not name.startswith("port scan_out ")]
    with open(arguments.report, "a") as out:
        out.write(f"\n{'PASS' if not left else 'FAIL'}: {len(left)} points differ beyond the scan outputs\n")
    if left:
        raise RuntimeError(f"check: {len(left)} points differ, first {left[:5]}")


# Patch plan

def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def is_buffer(liberty, master):
    cell = liberty[master]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    return len(inputs) == 1 and list(cell["functions"].values()) == [f"{inputs[0]}"]


def output_function(liberty, master, pin):
    return liberty.get(master, {}).get("functions", {}).get(pin)


def plan(arguments):
    liberty = read_liberty(liberty_files(os.environ["PLATFORM_DIR"]))
    old = Design(arguments.old, liberty)
    new = Design(arguments.new, liberty)
    start = Design(arguments.start, liberty)
    old.simulate()
    new.simulate()
    changes = json.load(open(arguments.diff))
    added = set(changes["added"])
    patched = sorted(set(changes["differing"]) | added)
    if changes["other"] or changes["removed"]:
        raise RuntimeError(f"points other than registers differ: {changes['other'][:5]} {changes['removed'][:5]}")
    start_cells = {name: master for name, master, _ in start.netlist.cells}

    def reference(design, bit):
        """How the patch finds a net of the start database, or None inside logic."""
        key = design.cut_key(bit)
        if key is None:
            return None
        kind, *fields = key.split(" ")
        if kind == "const":
            return ["const", fields[0]]
        if kind == "port":
            return ["port", fields[0] if fields[1] == "None" else f"{fields[0]}[{fields[1]}]"]
        if kind == "register":
            base, pin = fields
            if base in added:
                return ["register", base]
            return ["pin", (start.netlist.cells[start.registers[base]][0]), pin]
        name, pin, offset = fields
        return ["pin", (name), pin if offset == "None" else f"{pin}[{offset}]"]

    # Old nets that the patch may use: those proved equal to a node of the
    # new netlist and driven by a cell that the start database still holds
    # with the same function.
    def usable(old_bit):
        source = old.driver.get(old_bit)
        name, master, _ = old.netlist.cells[source[0]]
        pin = source[1][0]
        return name in start_cells and \
            output_function(liberty, start_cells[name], pin) == output_function(liberty, master, pin)

    def preference(new_bit, old_bit):
        index, (pin, _) = new.driver[new_bit]
        function = output_function(liberty, new.netlist.cells[index][1], pin)
        old_index, (old_pin, _) = old.driver[old_bit]
        return (not usable(old_bit), output_function(liberty, old.netlist.cells[old_index][1], old_pin) != function)

    matches = internal_matches(old, new, preference)
    failed = prove(arguments.work, old, new, matches, f"{arguments.work}/equiv.log")
    reuse = {}
    for name, (old_bit, new_bit) in matches.items():
        if name in failed:
            continue
        if usable(old_bit):
            index, (pin, _) = old.driver[old_bit]
            reuse[new_bit] = ["pin", old.netlist.cells[index][0], pin]

    copied = {}
    leaves = {}
    used = set()

    def resolve(bit):
        """The reference for a net of the new netlist, copying its driver if no old net serves."""
        bit = new.netlist.find(bit)
        if bit in leaves:
            return leaves[bit]
        found = reference(new, bit)
        if found is None and bit in reuse:
            found = reuse[bit]
            used.add(bit)
        if found is None:
            index, (pin, _) = new.driver[bit]
            master = new.netlist.cells[index][1]
            if is_buffer(liberty, master):
                input_pin = [p for p, d in liberty[master]["pins"].items() if d == "input"][0]
                found = resolve(new.pin_net(index, input_pin))
            else:
                found = ["net", f"eco1_net_{len(copied)}"]
                leaves[bit] = found
                connections = []
                copied[index] = connections
                for cell_pin, direction in liberty[master]["pins"].items():
                    if direction == "input":
                        connections.append((cell_pin, resolve(new.pin_net(index, cell_pin))))
                    elif new.pin_net(index, cell_pin) == bit:
                        connections.append((cell_pin, found))
        leaves[bit] = found
        return found

    rewires = {base: resolve(new.pin_net(new.registers[base], "D")) for base in patched}

    # Plan file, read by the patch script as Tcl lists
    with open(arguments.plan, "w") as out:
        for number, (index, connections) in enumerate(sorted(copied.items())):
            name, master, _ = new.netlist.cells[index]
            fields = " ".join(f"{pin} {tcl_list(ref)}" for pin, ref in connections)
            out.write(f"cell eco1_{number} {master} {fields}\n")
        for base in sorted(added):
            name, master, _ = new.netlist.cells[new.registers[base]]
            out.write(f"register {{{name}}} {{{base}}} {master} D {tcl_list(rewires[base])}\n")
        for base in patched:
            if base not in added:
                name = start.netlist.cells[start.registers[base]][0]
                out.write(f"rewire {{{name}}} D {tcl_list(rewires[base])}\n")
    with open(arguments.report, "w") as out:
        out.write(f"cells copied {len(copied)}\n")
        out.write(f"old nets used {len(used)} of {len(reuse)} proved equal and held by the start database "
                  f"({len(matches)} offered, {len(failed)} not proved)\n")
        out.write(f"registers rewired {len(patched) - len(added)} added {len(added)}\n")
        masters = defaultdict(int)
        for index in copied:
            masters[new.netlist.cells[index][1]] += 1
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            out.write(f"  {master} {count}\n")


# Parasitics of the untouched nets

def spef(arguments):
    """The start's SPEF without the nets that the patch touched, so that these
    take their parasitics from the global routes."""
    touched = {line.strip().replace("\\", "") for path in arguments.nets for line in open(path) if line.strip()}
    names = {}
    kept = dropped = 0
    with open(arguments.spef) as source, open(arguments.out, "w") as out:
        section = "header"
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith(("*PORTS", "*D_NET")) and section == "map":
                section = "nets"
            if section == "map" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                skipping = names.get(line.split()[1], line.split()[1]) in touched
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
        if arguments.extra:
            added = append_nets(arguments.extra, touched, source_units(arguments.spef), out)
            print(f"spef: {added} nets from {arguments.extra}")
    print(f"spef: {kept} nets kept, {dropped} left to the global routes")


def source_units(path):
    units = []
    with open(path) as lines:
        for line in lines:
            if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")):
                units.append(" ".join(line.split()))
            if line.startswith("*NAME_MAP"):
                break
    return units


def append_nets(path, touched, units, out):
    """Appends the touched nets' D_NET sections of another SPEF (the global
    routes' estimate), with its name map's indices written out as names."""
    scale = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

    def unit(all_units, key):
        for text in all_units:
            fields = text.split()
            if fields[0] == key:
                return float(fields[1]) * scale[fields[2].upper()]
        raise SystemExit(f"spef: no {key} in {path}")
    other = source_units(path)
    cap_factor = unit(other, "*C_UNIT") / unit(units, "*C_UNIT")
    res_factor = unit(other, "*R_UNIT") / unit(units, "*R_UNIT")
    names = {}
    added = 0
    section = "header"
    taking = False
    reference = re.compile(r"\*(\d+)(?=[:\s]|$)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith(("*PORTS", "*D_NET")) and section == "map":
                section = "nets"
            if section == "map" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                names[index[1:]] = name.strip()
                continue
            if line.startswith("*D_NET"):
                net = line.split()[1]
                net = names.get(net[1:], net) if net.startswith("*") else net
                taking = net.replace("\\", "") in touched
                if taking:
                    added += 1
                    part = None
            if taking:
                line = reference.sub(lambda match: names[match.group(1)], line)
                fields = line.split()
                if fields and fields[0] == "*D_NET":
                    line = f"*D_NET {fields[1]} {float(fields[2]) * cap_factor:.6g}\n"
                elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                    part = fields[0]
                elif fields and part in ("*CAP", "*RES"):
                    factor = cap_factor if part == "*CAP" else res_factor
                    line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
                out.write(line)
                if line.startswith("*END"):
                    taking = False
    return added


# Rerouted nets

def def_routes(path):
    """Each net's routing statements in a DEF file, by net name."""
    routes = {}
    with open(path) as lines:
        inside = False
        name = None
        text = []
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                routed = body.find("+ ROUTED")
                routes[name] = " ".join(body[routed:].split()) if routed >= 0 else ""
    return routes


def wires(arguments):
    start = def_routes(arguments.start)
    patched = def_routes(arguments.new)
    changed = sorted(name for name in patched if name in start and patched[name] != start[name])
    new = sorted(name for name in patched if name not in start)
    removed = sorted(name for name in start if name not in patched)
    touched = {line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()}
    if arguments.rerouted:
        rerouted = {line.strip().replace("\\", "") for line in open(arguments.rerouted) if line.strip()}
        neighbours = sorted(rerouted - touched)
        touched = rerouted
    untouched = [name for name in changed if name.replace("\\", "") not in touched]
    # The spliced wires must equal the scratch session's, net for net
    mismatched = []
    if arguments.scratch:
        scratch = def_routes(arguments.scratch)
        for name in sorted(patched):
            if name.replace("\\", "") in touched and patched[name] != scratch.get(name):
                mismatched.append(name)
        spliced = sum(1 for name in patched if name.replace("\\", "") in touched and patched[name])
    with open(arguments.report, "w") as out:
        out.write(f"nets rerouted {len(changed) + len(new)} (changed {len(changed)}, new {len(new)}), removed {len(removed)}\n")
        if arguments.rerouted:
            out.write(f"neighbours routed again with the patch {len(neighbours)}\n")
        out.write(f"nets whose wires changed but were not routed {len(untouched)}\n")
        for name in untouched:
            out.write(f"  {name}\n")
        if arguments.scratch:
            out.write(f"touched nets with wires {spliced}, differing from the scratch session's {len(mismatched)}\n")
            for name in mismatched[:20]:
                out.write(f"  {name}\n")
    if mismatched:
        raise SystemExit(f"wires: {len(mismatched)} spliced nets differ from the scratch session's")
    if arguments.rerouted and untouched:
        raise SystemExit(f"wires: {len(untouched)} nets changed that the scratch session did not route")



# Register names

INSTANCE = re.compile(r"^(\s+\S+\s+\\)(\S+?)(\$_[A-Z0-9_]+_)(\s+\()", re.M)


def align(arguments):
    """Gives each register of the patched synthesis that the start's synthesis
    also has its start name. Yosys's type suffix follows the inferred reset
    (close_owed[5]$_SDFFE_PP0P_ becomes $_SDFFE_PN0P_), while the patched
    database keeps the start's instance names, so sign-off's equivalence check
    could not pair them. Only instance names change."""
    start = {}
    for match in INSTANCE.finditer(open(arguments.start).read()):
        start.setdefault(match.group(2), set()).add(match.group(3))
    text = open(arguments.new).read()
    renamed = []

    def rename(match):
        base, suffix = match.group(2), match.group(3)
        if base in start and suffix not in start[base]:
            if len(start[base]) != 1:
                raise SystemExit(f"align: {base} has {len(start[base])} suffixes in the start")
            old = next(iter(start[base]))
            renamed.append(f"{base}{suffix} -> {base}{old}")
            return match.group(1) + base + old + match.group(4)
        return match.group(0)
    text = INSTANCE.sub(rename, text)
    with open(arguments.out, "w") as out:
        out.write(text)
    with open(arguments.report, "w") as out:
        out.write(f"# Registers of {arguments.new} renamed to the start's names ({arguments.start})\n")
        out.write(f"renamed {len(renamed)}\n")
        out.write("".join(f"  {line}\n" for line in renamed))
    print(f"align: {len(renamed)} registers renamed")



# Markers of the rule check on the spliced database

def markers(arguments):
    """Reads drt::check_drc's report of the spliced database. A marker between
    a routed net and a held one means that the scratch session's router did not
    see that rule against the held wire (special shapes are exempt from some
    rules, corner spacing among them), so the held net is named to be routed
    again. Markers between routed nets and those that name no routed net are
    counted and left: on run 15 sign-off's routing check flagged none of them
    (50 and 768), only the 430 between a routed and a held net."""
    rerouted = {line.strip().replace("\\", "") for line in open(arguments.rerouted) if line.strip()}
    counts = {"held": 0, "routed": 0, "other": 0}
    named = set()
    current = None
    for line in open(arguments.report):
        if line.startswith("violation type"):
            current = line.split(":", 1)[1].strip()
        elif line.strip().startswith("srcs:"):
            nets = [token[4:] for token in line.split()[1:] if token.startswith("net:")]
            routed = [net for net in nets if net.replace("\\", "") in rerouted]
            held = [net for net in nets if net.replace("\\", "") not in rerouted]
            if routed and held:
                counts["held"] += 1
                named.update(held)
            elif routed:
                counts["routed"] += 1
            else:
                counts["other"] += 1
    with open(arguments.out, "a") as out:
        out.write("".join(f"{net}\n" for net in sorted(named)))
    summary = (f"rule check: {counts['held']} markers between a routed and a held net ({len(named)} held nets named), "
               f"{counts['routed']} between routed nets, {counts['other']} naming no routed net")
    print(summary)
    with open(arguments.summary, "a") as out:
        out.write(summary + "\n")
    if counts["held"]:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("diff")
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--work", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--json", required=True)
    command = commands.add_parser("check")
    for option in ("--old", "--new", "--work", "--report", "--json"):
        command.add_argument(option, required=True)
    command = commands.add_parser("wires")
    for option in ("--start", "--new", "--nets", "--report"):
        command.add_argument(option, required=True)
    command.add_argument("--scratch")
    command.add_argument("--rerouted")
    command = commands.add_parser("plan")
    for option in ("--start", "--old", "--new", "--diff", "--work", "--plan", "--report"):
        command.add_argument(option, required=True)
    command = commands.add_parser("markers")
    for option in ("--report", "--rerouted", "--out", "--summary"):
        command.add_argument(option, required=True)
    command = commands.add_parser("align")
    for option in ("--start", "--new", "--out", "--report"):
        command.add_argument(option, required=True)
    command = commands.add_parser("spef")
    command.add_argument("--spef", required=True)
    command.add_argument("--nets", required=True, nargs="+")
    command.add_argument("--out", required=True)
    command.add_argument("--extra")
    arguments = parser.parse_args()
    {"diff": diff, "check": check, "plan": plan, "spef": spef, "wires": wires, "align": align, "markers": markers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
