# Worst setup and hold of the hand-off netlist, SPEF and SDC at one corner and mode

source [file dirname [info script]]/block_libraries.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views [file normalize $::env(CHECK_VIEWS)]
set out_dir [file normalize $::env(CHECK_OUT)]

read_block_libraries $corner [file normalize $::env(CHECK_LIB_DIR)]
read_block $views $corner

# The SDC names its common part from the hand-off folder, as the chip will.
set ::clock_tree_built 1
cd $views
read_sdc constraints/sesia_fcp_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc slack_ps {value} {
  return [format %.2f [expr {$value * 1e12}]]
}

foreach {side word} {max setup min hold} {
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set start [get_full_name [get_property $end startpoint]]
  puts "WORST $word [slack_ps [$end slack]] $start [get_full_name [$end pin]]"
  report_checks -path_delay $side -format full_clock_expanded -digits 1 > $out_dir/${mode}_${corner}_$word.rpt
}
puts "END"
