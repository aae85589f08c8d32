# Global routing, repair on routed estimates, detailed routing

source flow/settings.tcl
read_corner_libraries
read_db $build_dir/repair.odb
set ::clock_tree_built 1
read_sdc $sdc_func
# The flow's own fanout limit for repair (flow/settings.tcl)
set_max_fanout $repair_max_fanout [current_design]
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set_dont_use $dont_use_cells
set report_dir $build_dir/reports

# Clock nets keep the non-default rules that the tree builder gave them, so
# that the global router gives them wide, spaced tracks and no detours.

# Global routing
# Every layer keeps a quarter of its tracks back for the detailed router, and
# M2, which carries most pin access, keeps more.
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
pin_access
# The router gets a bounded number of rip-up rounds and keeps what overflow
# is left, so that detailed routing can judge it. Overflow is written to the
# congestion report and the log.
global_route -congestion_iterations $global_route_iterations -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_checks -corner WC -path_delay max -group_path_count 20 -format end > $report_dir/grt_setup_before_repair.rpt
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt
# Setup repair can take buffers out, so slew, capacitance and fanout are
# repaired once more on the final global routes.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_final.rpt

# Hold on global-route parasitics
# The placement estimate makes a long wire slower than the router builds it,
# which hides hold misses: in run 12 the 186 um wire from the scan_in[4] pin
# to its port buffer read 97.7 ps at placement and 41.9 ps at sign-off, so
# the hold passes left its path at +62 ps and sign-off found -13.6 ps at SS.
# Both corners are loaded here, so hold is repaired at each with the repair
# passes' margins, crossings included. Buffers are counted before and after.
estimate_parasitics -global_routing
set_dont_use $hold_dont_use_cells
set crossing_uncertainty [expr {10 + $crossing_hold_margin}]
foreach {from to} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half} {
  set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks $from] -to [get_clocks $to]
}
proc count_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}
set before [count_hold_buffers]
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/grt_hold_before_repair.rpt
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 5
set after [count_hold_buffers]
set file [open $report_dir/grt_hold_buffers.rpt w]
puts $file "hold buffers before $before after $after added [expr {$after - $before}]"
close $file
puts "Route: [expr {$after - $before}] hold buffers on global-route parasitics, $after in all"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_hold.rpt
check_placement -verbose
# The report below reads the SDC's own 10 ps of hold uncertainty again.
foreach {from to} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half} {
  set_clock_uncertainty -hold 10 -from [get_clocks $from] -to [get_clocks $to]
}
set_dont_use $dont_use_cells

estimate_parasitics -global_routing
set summary [open $report_dir/grt_timing.rpt w]
foreach corner {WC BC} {
  puts $summary [format "%s setup worst %8.1f ps  TNS %10.1f ps  hold worst %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary
report_checks -corner WC -path_delay max -group_path_count 20 -format end > $report_dir/grt_setup_end.rpt
report_checks -corner BC -path_delay min -group_path_count 20 -format end > $report_dir/grt_hold_end.rpt
write_db $build_dir/grt.odb

# Detailed routing
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so the check is run for its
# report only, and a violation would stop the stage.
if {[check_antennas -report_file $report_dir/antennas.rpt]} {
  error "Route: antenna violations, see $report_dir/antennas.rpt"
}
write_db $build_dir/route.odb
