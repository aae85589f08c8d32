# Timing of the hand-off netlist and SPEF at one corner and mode, under the
# hand-off SDC of that corner or the project's own SDC

source [file dirname [info script]]/block_libraries.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set constraints $::env(CHECK_CONSTRAINTS)
set views [file normalize $::env(CHECK_VIEWS)]
set out_dir [file normalize $::env(CHECK_OUT)]

read_block_libraries $corner [file normalize $::env(CHECK_LIB_DIR)]
read_block $views $corner

# The hand-off SDC is read from the hand-off folder, as the chip will. The
# project's SDC names its common part from the repository root.
set ::clock_tree_built 1
if {$constraints eq "handoff"} {
  cd $views
  read_sdc sesia_fcp_${mode}_[string tolower $corner].sdc
} else {
  cd [file normalize $::env(CHECK_ROOT)]
  read_sdc constraints/sesia_fcp_$mode.sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc slack_ps {value} {
  return [format %.3f [expr {$value * 1e12}]]
}

# Worst paths
if {$constraints eq "handoff"} {
  foreach {side word} {max setup min hold} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set start [get_full_name [get_property $end startpoint]]
    puts "WORST $word [slack_ps [$end slack]] $start [get_full_name [$end pin]]"
    report_checks -path_delay $side -format full_clock_expanded -digits 1 > $out_dir/${mode}_${corner}_$word.rpt
  }
}

# Every port
# Inputs are timed from the port and outputs to it.
set ports [get_ports *]
puts "PORTS [llength $ports]"
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  switch -- $direction {
    input { set key -from }
    output { set key -to }
    default { error "port $name is $direction, which has no rule here" }
  }
  foreach {side word} {max setup min hold} {
    set end [lindex [find_timing_paths $key $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$end eq "" || [$end is_unconstrained]} {
      puts "PORT $name $direction $word none"
    } else {
      puts "PORT $name $direction $word [slack_ps [$end slack]]"
    }
  }
}
puts "END"
