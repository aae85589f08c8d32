# Global route of the patch, and timing at one corner and mode
#
# Every net that the patch left alone keeps the start's extracted
# parasitics, and the nets it touched take theirs from the global routes.

source flow/settings.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set tag [string tolower "${corner}_$mode"]
read_one_corner $corner
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set report_dir $build_dir/reports
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? "constraints/sesia_fcp_shift.sdc" : $sdc_func}]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2

# Global route
# The touched nets lose their old wires and every net is routed globally, as
# in the flow's routing stage, so that the touched nets meet the congestion of
# the rest and the overflow compares with the flow's. An incremental route
# alone (global_route -start_incremental, the wires destroyed, the pins
# reconnected, -end_incremental) rerouted no net in a session that reads the
# patched database (GRT-0009, 0 nets), since the database callbacks only see
# edits made inside the session.
set touched {}
if {$::env(ECO_NETS) ne ""} {
  set file [open $::env(ECO_NETS)]
  set touched [split [string trim [read $file]] \n]
  close $file
}
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "Route: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Route: [llength $touched] touched nets, $destroyed old wires destroyed"
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $report_dir/eco1_congestion_$tag.rpt -verbose

# Parasitics
# The start's extracted SPEF for every net that the patch left alone, and the
# global routes' estimate for the touched nets, merged into one SPEF: a
# read_spef after estimate_parasitics would leave the nets that the file
# lacks with no parasitics at all.
if {[llength $touched]} {
  set estimate $build_dir/eco1_estimate_$tag.spef
  set merged $build_dir/eco1_merged_$tag.spef
  estimate_parasitics -global_routing -spef_file $estimate
  puts [exec python3 eco/flow/netlist.py spef --spef $::env(ECO_SPEF) --nets $::env(ECO_NETS) $::env(ECO_REMOVED_NETS) \
    --extra $estimate --out $merged]
  read_spef $merged
} else {
  read_spef $::env(ECO_SPEF)
}

# Timing
set summary [open $report_dir/eco1_grt_$tag.rpt w]
puts $summary [format "%s %s setup worst %8.2f ps  TNS %10.2f ps  hold worst %8.2f ps  TNS %10.2f ps" $corner $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_check_types -max_slew -max_capacitance > $report_dir/eco1_grt_${tag}_limits.rpt
set file [open $report_dir/eco1_grt_${tag}_limits.rpt]
set lines [split [read $file] \n]
close $file
set first [lsearch -regexp $lines {^-+$}]
lassign [lindex $lines [expr {$first + 1}]] slew_pin slew_limit slew
if {![string is double -strict $slew]} { error "Route: no worst slew in $report_dir/eco1_grt_${tag}_limits.rpt" }
puts $summary [format "%s %s worst slew %.1f ps at %s (limit %.1f), slew violations %d, capacitance violations %d" $corner $mode \
  $slew $slew_pin $slew_limit [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco1_grt_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco1_grt_${tag}_hold.rpt
set patch_pins [get_pins -quiet eco1_*/*]
if {[llength $patch_pins]} {
  report_checks -path_delay max -through $patch_pins -format full_clock_expanded > $report_dir/eco1_grt_${tag}_patch_setup.rpt
  report_checks -path_delay min -through $patch_pins -format full_clock_expanded > $report_dir/eco1_grt_${tag}_patch_hold.rpt
}

if {[info exists ::env(ECO_WRITE_DB)] && $::env(ECO_WRITE_DB) ne ""} {
  write_db $::env(ECO_WRITE_DB)
}
