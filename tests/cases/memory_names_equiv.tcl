# Sequential equivalence of a memory_names netlist with the RTL, flip-flops paired by instance name
yosys -import
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# RTL, memories mapped word by word
read_slang --top memory_names --single-unit --keep-hierarchy --compat=vcs --timescale 1ns/1ps \
  --ignore-assertions --ignore-timing tests/cases/memory_names.sv
hierarchy -top memory_names
yosys proc -norom
flatten
memory_collect
memory_map
opt_clean
splitnets
yosys rename memory_names gold
design -stash gold

# Netlist with cell functions from Liberty
foreach file [glob $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib $lib/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_LVT_SS_nldm_*.lib.gz] {
  read_liberty -ignore_miss_func $file
}
read_verilog $::env(NETLIST)
hierarchy -top memory_names
flatten

# Each flip-flop's state takes its instance's name
yosys rename -hide w:* w:*.IQ %d
yosys cd memory_names
foreach wire [tee -q -s result.string select -list w:*.IQ] {
  set name [string range $wire [string length memory_names/] end]
  regsub {(\$_[A-Z0-9_]+_)?\.IQ$} $name {} register
  yosys rename $name $register
}
yosys cd ..
yosys rename memory_names gate

# Prove
design -copy-from gold -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
