#!/usr/bin/env bash
# Flip-flop names of an unpacked array: ORFS synthesis, stock and with flow/synth.tcl, against the rtl check's reading of the RTL
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/memory_names}
rm -rf "$work"
mkdir -p "$work"

# Synthesis, stock script and the project's
orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=tests/cases/memory_names.mk \
    WORK_HOME="$work/$1" SYNTH_SCRIPT="$2" synth > "$work/$1.log" 2>&1
  cp "$work/$1/results/asap7/memory_names/base/1_2_yosys.v" "$work/$1.v"
}
orfs stock "$FLOW_HOME/scripts/synth.tcl"
orfs project flow/synth.tcl

# RTL as the rtl check reads it: memories collected and mapped word by word
yosys -q -p "read_slang --top memory_names --single-unit --keep-hierarchy --compat=vcs --timescale 1ns/1ps \
    --ignore-assertions --ignore-timing tests/cases/memory_names.sv
  hierarchy -top memory_names
  setundef -zero t:\$buf; proc -norom; flatten -noscopeinfo; opt_expr -keepdc; opt_clean; wreduce -keepdc
  opt_clean; alumacc; memory_collect; memory_map; techmap; opt_clean
  write_json $work/rtl.json"

python3 - "$work" <<'PYTHON'
import json, re, sys
work = sys.argv[1]

module = json.load(open(f"{work}/rtl.json"))["modules"]["memory_names"]
names = {}
for name, net in module["netnames"].items():
    if not net["hide_name"]:
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
rtl = sorted(names[cell["connections"]["Q"][0]] for cell in module["cells"].values()
             if cell["type"].startswith("$_DFF") or cell["type"].startswith("$_SDFF"))

def flops(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*(DFF\w+)\s+\\(\S+?)(\$_\w+_)?\s+\((.*?)\);", text, re.M | re.S):
        found[re.sub(r"\s+", "", match.group(4))] = match.group(2)
    return found

stock, project = flops(f"{work}/stock.v"), flops(f"{work}/project.v")
print(f"{'rtl check reading':24} {'stock ORFS netlist':24} {'with flow/synth.tcl':24}")
by_project = {name: pins for pins, name in project.items()}
for name in rtl:
    pins = by_project.get(name)
    print(f"{name:24} {stock.get(pins, '-') if pins else '-':24} {name if pins else '-':24}")
for label, netlist in (("stock", stock), ("project", project)):
    missing = sorted(set(rtl) - set(netlist.values()))
    extra = sorted(set(netlist.values()) - set(rtl))
    print(f"{label}: {len(netlist)} flops, {len(missing)} RTL names missing, {len(extra)} names not in the RTL: {' '.join(extra)}")
PYTHON

# Equivalence with flip-flops paired by name
for netlist in stock project; do
  NETLIST="$work/$netlist.v" yosys -c tests/cases/memory_names_equiv.tcl > "$work/$netlist.equiv.log" 2>&1
  echo "$netlist: $(grep -E 'Found a total of [0-9]+ unproven|Equivalence successfully proven' "$work/$netlist.equiv.log")"
done
