# Miter of two netlists (netlist.py), swept by ABC

yosys read_liberty -ignore_miss_func {*}$::env(EQUIV_LIBERTY)
yosys read_verilog $::env(MITER)
yosys hierarchy -top miter
yosys flatten
yosys aigmap
yosys opt_clean
yosys write_aiger -map [file rootname $::env(MITER)].map $::env(MITER_AIG)

exec yosys-abc -c "&r $::env(MITER_AIG); &fraig -v; &w $::env(SWEPT_AIG)" >@ stdout
