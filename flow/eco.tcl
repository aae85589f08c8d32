# ECO on the routed database: setup and hold misses left after routing, at
# one corner a session on extracted parasitics
# ECO_PASS = BC (hold) reads route.odb, ECO_PASS = WC (setup and hold) reads
# eco_BC.odb.

source flow/settings.tcl
set corner [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "BC"}]
if {$corner ni {WC BC}} { error "ECO: unknown pass $corner" }
read_one_corner $corner
read_db $build_dir/[expr {$corner eq "BC" ? "route" : "eco_BC"}].odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_dont_touch [get_cells {u_clock_gen/u_test_mux/* u_clock_gen/u_half_mux/* u_clock_gen/u_qtr_mux/* u_clock_gen/u_match_delay*}]
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set report_dir $build_dir/reports
set block [ord::get_db_block]

proc extract {tag} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_$tag.spef
  read_spef $build_dir/eco_$tag.spef
}

proc summary {file corner} {
  puts $file [format "%s setup worst %8.1f ps  TNS %10.1f ps  hold worst %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

extract ${corner}_before
set report [open $report_dir/eco_${corner}.rpt w]
puts -nonewline $report "before "
summary $report $corner
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_${corner}_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_${corner}_hold_before.rpt

# Repair
# The global router follows the edits from here on, as an incremental route.
# Cells that are not changed are locked around legalization, so that only new
# and resized cells move.
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
global_route -start_incremental
set_dont_use $hold_dont_use_cells
if {$corner eq "WC"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts $report "cells added [expr {[llength [$block getInsts]] - $cells_before}] changed or added [llength $changed]"
puts "ECO: [llength $changed] cells added or resized at $corner"

set changed_names [dict create]
foreach inst $changed { dict set changed_names [$inst getName] 1 }
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Nets of the changed cells are routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_${corner}_congestion.rpt
if {[llength $changed]} {
  detailed_route -output_drc $report_dir/eco_${corner}_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
  extract ${corner}_after
}
puts -nonewline $report "after  "
summary $report $corner
close $report
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_${corner}_setup_after.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_${corner}_hold_after.rpt

write_db $build_dir/eco_$corner.odb
