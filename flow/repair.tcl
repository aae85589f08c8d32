# Timing repair on propagated clocks after the clock trees and scan chains
# REPAIR_PASS = setup: both corners, slew, capacitance, fanout and setup.
# REPAIR_PASS = hold WC or hold BC: hold at one corner alone, func mode.
# REPAIR_PASS = hold WC shift or hold BC shift: hold at one corner alone with
# the shift-mode SDC, whose port budgets count from scan_clk's mean arrival at
# all registers: in run 11, five axi_bready paths that the func passes had
# left at their margin missed shift-mode hold at SS by 12.2 ps.

source flow/settings.tcl
set pass [expr {[info exists ::env(REPAIR_PASS)] ? $::env(REPAIR_PASS) : "setup"}]
switch -glob $pass {
  setup {
    read_corner_libraries
    read_db $build_dir/stitch.odb
    set corners {WC BC}
  }
  "hold BC" - "hold WC" - "hold WC shift" - "hold BC shift" {
    set corner [lindex $pass 1]
    read_one_corner $corner
    set previous [dict get {"hold BC" setup "hold WC" hold_BC "hold WC shift" hold_WC "hold BC shift" hold_WC_shift} $pass]
    read_db $build_dir/repair_$previous.odb
    set corners [list $corner]
  }
  default { error "Repair: unknown pass $pass" }
}
set mode [expr {[lindex $pass 2] eq "shift" ? "shift" : "func"}]
set ::clock_tree_built 1

# The wires are estimated before the SDC is read, because the port budgets
# count from the mean clock arrival at the registers, and the register that
# the SDC takes as reference is chosen from the arrivals at that moment.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
estimate_parasitics -placement
read_sdc [expr {$mode eq "shift" ? "constraints/sesia_fcp_shift.sdc" : $sdc_func}]
# The flow's own fanout limit for repair (flow/settings.tcl)
set_max_fanout $repair_max_fanout [current_design]
set report_dir $build_dir/reports
set tag [string map {" " _} $pass]

# The flow leaves scan_en free, so that the scan paths get hold repair. Shift
# mode is signed off with its own SDC. test_mode stays held low, because with
# it free the divided clocks also reach their registers through the test path
# of their muxes, and their latencies no longer make sense. Its buffer tree
# is built at placement, with ideal clocks.
if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
set_dont_touch [get_cells {u_clock_gen/u_test_mux/* u_clock_gen/u_half_mux/* u_clock_gen/u_qtr_mux/* u_clock_gen/u_match_delay*}]
[[[ord::get_db_block] findBTerm test_mode] getNet] setDoNotTouch 1
# The wire from each input pin to its held port buffer is held too: hold
# repair otherwise tries to buffer it, finds no load that it may move and
# stops (RSZ-3009 on time_count[13]). The flag stays in the database.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match *port_buffer* [[[lindex $loads 0] getInst] getName]]} {
    $net setDoNotTouch 1
  }
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { incr count }
  }
  return $count
}

if {$pass eq "setup"} {
  set_dont_use $dont_use_cells
  report_checks -corner WC -path_delay max -group_path_count 20 -format end > $report_dir/repair_setup_before.rpt
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
} else {
  set_dont_use $hold_dont_use_cells
  if {$mode eq "func"} {
    # Crossings get the SDC's 10 ps of hold uncertainty plus crossing_hold_margin.
    set crossing_uncertainty [expr {10 + $crossing_hold_margin}]
    foreach {from to} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half} {
      set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  set before [count_cells hold*]
  report_checks -path_delay min -group_path_count 20 -format end > $report_dir/repair_${tag}_before.rpt
  repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent 20
  set after [count_cells hold*]
  set file [open $report_dir/repair_${tag}_buffers.rpt w]
  puts $file "hold buffers before $before after $after added [expr {$after - $before}]"
  close $file
  puts "Repair: [expr {$after - $before}] hold buffers at $corner, $after in all"
}
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set summary [open $report_dir/repair_${tag}_timing.rpt w]
foreach corner $corners {
  puts $summary [format "%s setup worst %8.1f ps  TNS %10.1f ps  hold worst %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary
report_checks -corner [lindex $corners 0] -path_delay max -group_path_count 20 -format end > $report_dir/repair_${tag}_setup_end.rpt
report_checks -corner [lindex $corners end] -path_delay min -group_path_count 20 -format end > $report_dir/repair_${tag}_hold_end.rpt
report_design_area

write_db $build_dir/repair_$tag.odb
