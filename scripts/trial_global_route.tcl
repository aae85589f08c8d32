# Global route of a placed database, to judge a floorplan before the clock tree
# Run as: FLOW_BUILD=<folder> openroad -threads N -exit scripts/trial_global_route.tcl
# Reads place.odb and writes reports/trial_grt.rpt and trial_congestion.rpt;
# overflow and wire length by layer are in the log.

source flow/settings.tcl
read_corner_libraries
read_db $build_dir/place.odb
read_sdc $sdc_func

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set report_dir $build_dir/reports

# Same layer adjustments as the routing stage
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $report_dir/trial_congestion.rpt -verbose

# Setup at SS on global-route parasitics, ideal clocks
estimate_parasitics -global_routing
set summary [open $report_dir/trial_grt.rpt w]
puts $summary "arrangement $macro_arrangement"
puts $summary [format "setup_ss_worst_ps %.1f" [worst_slack -corner WC -max]]
puts $summary [format "setup_ss_tns_ps %.1f" [total_negative_slack -corner WC -max]]
set failing 0
foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { incr failing }
puts $summary "setup_ss_failing_endpoints $failing"
close $summary
report_checks -corner WC -path_delay max -group_path_count 20 -format end > $report_dir/trial_grt_setup_end.rpt
report_checks -corner WC -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/trial_grt_setup_paths.rpt
write_db $build_dir/trial_grt.odb
