# Fill and the final database

source flow/settings.tcl
read_db $build_dir/eco.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/6_final.odb
set results_dir $build_dir/orfs/results/asap7/sesia_fcp/base
file mkdir $results_dir
write_def $results_dir/6_final.def
write_verilog $build_dir/6_final.v
