# ECO on the routed database: the setup and hold misses left after routing,
# mended without touching a wire.
#
# ASAP7's three threshold-voltage flavours of a cell share its footprint and
# its pin shapes, so a swap between them (SLVT - LVT - RVT) keeps every route
# and needs no new routing. An incremental detailed route of the whole block
# crashed on this database (a segmentation fault after connectivity breaks on
# nets that no edit had touched), which is why the stage makes no other edits.
#
# One corner a session, on parasitics extracted once from the routed wires:
#   ECO_PASS = EXTRACT reads route.odb and writes eco.spef. It writes no
#                     database, since extract_parasitics drops the router's
#                     patches from the one it reads (run 10 lost them so, and
#                     the router's checker then found thousands of min-area
#                     and spacing markers).
#   ECO_PASS = CLOCK  reads route.odb and eco.spef; in shift mode at SS, where
#                     every register is on one clock, a clock leaf whose
#                     registers all arrive more than eco_clock_skew_target
#                     before the latest clock pin goes from LVT to RVT
#   ECO_PASS = WC     reads eco_CLOCK.odb and eco.spef; setup misses at SS get
#                     faster cells on their paths, pins over the slew limit a
#                     faster driver, hold misses at SS slower cells (input
#                     port buffers included); the SS
#                     setup slack of every cell that a hold swap could slow is
#                     written for the next pass
#   ECO_PASS = BC     reads eco_WC.odb; hold misses at FF get slower cells,
#                     only where the cell's SS setup slack leaves room
#   ECO_PASS = SHIFT_WC, SHIFT_BC
#                     read eco_BC.odb and eco_SHIFT_WC.odb; hold misses in
#                     shift mode (the shift SDC) at SS and then FF get slower
#                     cells, only where the cell's func SS setup slack, written
#                     by the WC pass, leaves room
#   ECO_PASS = CHECK  reads eco_SHIFT_BC.odb and reports the result at SS
# Each pass writes eco_<pass>.rpt with the figures before and after and each
# swap; a miss that no swap can mend is listed there as left.

source flow/settings.tcl
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "WC"}]
if {$pass ni {EXTRACT CLOCK WC BC SHIFT_WC SHIFT_BC CHECK}} { error "ECO: unknown pass $pass" }
if {$pass eq "EXTRACT"} {
  read_db $build_dir/route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  exit
}
set corner [expr {$pass in {BC SHIFT_BC} ? "BC" : "WC"}]
read_one_corner $corner
read_db $build_dir/[dict get {CLOCK route WC eco_CLOCK BC eco_WC SHIFT_WC eco_BC SHIFT_BC eco_SHIFT_WC CHECK eco_SHIFT_BC} $pass].odb
# The parasitics come before the SDC, because the port budgets count from the
# mean clock arrival at the registers, and the register that the SDC takes as
# reference is chosen from the arrivals at that moment, as in sign-off.
read_spef $build_dir/eco.spef
set ::clock_tree_built 1
if {$pass eq "CLOCK"} {
  # In shift mode test_mode = 1 also ties the clock gates' SE pins high,
  # which disables their rising arc in the timer. As in the project's clock
  # skew check, test_mode is left free and the three clock muxes' selects are
  # held instead, so every register sees scan_clk.
  read_sdc constraints/sesia_fcp_shift.sdc
  unset_case_analysis [get_ports test_mode]
  foreach mux {u_test_mux u_half_mux u_qtr_mux} {
    set_case_analysis 0 [get_pins u_clock_gen/$mux/u_ao/A2]
    set_case_analysis 1 [get_pins u_clock_gen/$mux/u_ao/B2]
  }
} elseif {[string match SHIFT_* $pass]} {
  read_sdc constraints/sesia_fcp_shift.sdc
} else {
  read_sdc $sdc_func
  # Shift paths are timed with the rest: scan_en is left free, test_mode cased.
  unset_case_analysis [get_ports scan_en]
}
set report_dir $build_dir/reports
set block [ord::get_db_block]

# Margins, in ps. The hold and setup margins cover the difference between
# this extraction and sign-off's; the setup guard is the SS slack that a cell must
# keep before a hold swap may slow it (an LVT to RVT swap adds up to about
# 8 ps to a stage).
set eco_hold_margin 3.0
set eco_setup_margin 5.0
set eco_setup_guard 40.0
set eco_rounds 40

set report [open $report_dir/eco_${pass}.rpt w]
proc summary {tag} {
  global report corner
  puts $report [format "%-6s %s setup worst %8.2f ps  TNS %10.2f ps  hold worst %8.2f ps  TNS %10.2f ps" $tag $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  flush $report
}
summary before
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_${pass}_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_${pass}_hold_before.rpt

# Flavours, from slow to fast
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return [list $stem $vt] }
  return {}
}
proc swap_target {master direction} {
  set fv [flavour_of $master]
  if {$fv eq ""} { return "" }
  lassign $fv stem vt
  set order {R L SL}
  set i [lsearch $order $vt]
  set j [expr {$direction eq "slower" ? $i - 1 : $i + 1}]
  if {$j < 0 || $j >= [llength $order]} { return "" }
  set target $stem[lindex $order $j]
  if {[get_lib_cells -quiet */$target] eq ""} { return "" }
  return $target
}

# Cells that a swap may touch: combinational cells of the data path. Sequential
# cells, clock gates, macros, the clock generator, held cells and every cell on
# a clock network stay as routed.
set clock_insts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] { dict set clock_insts [[$iterm getInst] getName] 1 }
  }
}
proc swappable {inst_name master} {
  global clock_insts
  if {[dict exists $clock_insts $inst_name]} { return 0 }
  if {[string match u_clock_gen/* $inst_name]} { return 0 }
  # Held cells (port buffers, the buffer trees) keep their master
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram|TAP|FILL|DECAP)} $master]} { return 0 }
  # Cells with an input on a port's net keep their master: in run 12 the swap
  # of scan_in_buffer_4 (BUFx2, LVT to RVT), whose input is the scan_in[4]
  # port, stopped OpenSTA on an assertion in its timing graph. Run 12 held
  # every cell on a port's net, and four INVx1 that drive mac_flit outputs
  # were left over the slew limit; a side run of the SS pass on run 12's
  # routed database with this narrower rule swapped them to SLVT and ran
  # through. That rule has not yet been through a whole sign-off.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}

# An input port buffer (a BUF whose input is a port's net) may go one
# flavour slower for hold alone. Its wire to the port is the longest on its
# path, and a shift-mode hold miss there (a scan_in port against the first
# register of its chain) has no other cell to slow. The swap is made in the
# database (swapMaster), not through the timer's replace_cell, which stopped
# OpenSTA on an assertion for a cell on a port's net.
proc port_hold_swappable {inst_name master} {
  global clock_insts
  if {[dict exists $clock_insts $inst_name]} { return 0 }
  if {[string match u_clock_gen/* $inst_name]} { return 0 }
  if {![regexp {^BUF} $master]} { return 0 }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

# Data-path cells of a path end, between its startpoint and its endpoint, as
# {instance master output-pin} lists; with ports = 1, input port buffers
# too (for hold)
proc path_cells {path_end {ports 0}} {
  set path [$path_end path]
  set pins [$path pins]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set i [lsearch -exact $pins $start]
  set e [lsearch -exact $pins $end]
  if {$i < 0 || $e < 0} { error "ECO: startpoint or endpoint not on its own path ([get_full_name $start], [get_full_name $end])" }
  # The pins run from the endpoint back to the clock source
  if {$i > $e} { set data [lrange $pins $e [expr {$i - 1}]] } else { set data [lrange $pins [expr {$i + 1}] $e] }
  set cells {}
  foreach pin $data {
    if {[get_property $pin direction] ne "output"} { continue }
    if {[get_property $pin is_port]} { continue }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![swappable $name $master] && !($ports && [port_hold_swappable $name $master])} { continue }
    lappend cells [list $name $master $pin]
  }
  return $cells
}

set swaps 0
proc swap_cell {name target why {cell ""}} {
  global report swaps
  # A register's name holds brackets, which get_cells would read as a
  # pattern: its caller passes the cell itself.
  if {$cell eq ""} { set cell [get_cells $name] }
  set from [get_property $cell ref_name]
  # Written before the swap, so that the report shows a swap that stops the run
  puts $report "swap $why $name $from -> $target"
  flush $report
  if {[port_hold_swappable $name $from]} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $target]
  } else {
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
  }
  incr swaps
}

# Setup at SS: on each failing path, RVT cells go to LVT; where none is left,
# the LVT cell with the largest delay goes to SLVT.
proc mend_setup {} {
  global eco_rounds eco_setup_margin report
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} { return }
    set done [dict create]
    foreach path_end $ends {
      set rvt {}
      set lvt {}
      foreach c [path_cells $path_end] {
        lassign $c name master pin
        if {[dict exists $done $name]} { continue }
        set target [swap_target $master faster]
        if {$target eq ""} { continue }
        if {[lindex [flavour_of $master] 1] eq "R"} { lappend rvt [list $name $target] } else { lappend lvt [list $name $target] }
      }
      set chosen [expr {[llength $rvt] ? $rvt : [lrange $lvt 0 1]}]
      foreach p $chosen {
        lassign $p name target
        dict set done $name 1
        swap_cell $name $target setup
      }
    }
    if {![dict size $done]} {
      foreach path_end $ends {
        puts $report [format "left setup %s %.2f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
      }
      return
    }
  }
  puts $report "setup: $eco_rounds rounds used up"
}

# Hold: on each failing path, the cell with the most setup slack goes one
# flavour slower, provided that slack is above the guard.
proc setup_slack_of {name pin} {
  global pass setup_slack
  if {$pass eq "WC"} { return [get_property $pin slack_max] }
  if {[dict exists $setup_slack $name]} { return [dict get $setup_slack $name] }
  return -1e9
}
proc mend_hold {} {
  global eco_rounds eco_hold_margin eco_setup_guard report
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} { return }
    set done [dict create]
    set left {}
    foreach path_end $ends {
      set cells [path_cells $path_end 1]
      set shared 0
      foreach c $cells { if {[dict exists $done [lindex $c 0]]} { set shared 1 } }
      # A path through a cell swapped in this round is judged again in the next
      if {$shared} { continue }
      set best {}
      set best_slack $eco_setup_guard
      foreach c $cells {
        lassign $c name master pin
        set target [swap_target $master slower]
        if {$target eq ""} { continue }
        set s [setup_slack_of $name $pin]
        if {$s > $best_slack} { set best [list $name $target] ; set best_slack $s }
      }
      if {[llength $best]} {
        lassign $best name target
        dict set done $name 1
        swap_cell $name $target hold
      } else {
        lappend left $path_end
      }
    }
    if {![dict size $done]} {
      foreach path_end $left {
        puts $report [format "left hold %s %.2f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
      }
      return
    }
  }
}

# A data register may go one flavour faster for slew alone: in run 12 a
# scan flop (SDFHx1, LVT) drove a 100 um net to an XOR2x2 at 0.327 ns at SS,
# which repair had estimated at 0.261 ns at placement. Its clock pin keeps
# its shape and nearly its load; the hold passes that follow judge the
# faster clock-to-output. Clock-generator registers, held registers and
# registers with an input on a port's net keep their master.
proc slew_swappable_register {cell inst_name master} {
  if {![regexp {^(SDF|DFF)} $master]} { return 0 }
  if {[string match u_clock_gen/* $inst_name]} { return 0 }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}

# Slew at SS: the driver of each pin over its limit goes one flavour faster.
# The violators are read from report_check_types; a line that does not parse
# stops the stage.
proc mend_slew {} {
  global eco_rounds report report_dir
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set file $report_dir/eco_slew_round.rpt
    report_check_types -max_slew -violators > $file
    set in [open $file]
    set pins {}
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit|-+)} $line]} { continue }
      if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> name]} {
        lappend pins $name
        continue
      }
      close $in
      error "ECO: unparsed line in report_check_types: $line"
    }
    close $in
    set pins [lsort -unique $pins]
    if {![llength $pins]} { return }
    set done [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { continue }
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      foreach driver $drivers {
        set cell [get_cells -of_objects $driver]
        set inst_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $done $inst_name]} { continue }
        if {![swappable $inst_name $master] && ![slew_swappable_register $cell $inst_name $master]} { continue }
        set target [swap_target $master faster]
        if {$target eq ""} { continue }
        dict set done $inst_name 1
        swap_cell $inst_name $target slew $cell
      }
    }
    if {![dict size $done]} {
      foreach name $pins { puts $report "left slew $name" }
      return
    }
  }
}

# Early clock leaves
# The clock stage cuts wide leaves and crowded branches into halves, and a few
# small halves under light branches clock their registers well ahead of the
# rest. In run 17 the leaf clkbuf_split_15 clocked two packet-buffer registers
# at 239.5 ps in shift mode at SS, 81.1 ps before the latest clock pin (the
# lockup latch scan_lockup_14_1, whose falling edge opens it), against the
# project's limit of 80 ps. A leaf buffer whose registers all arrive more than
# eco_clock_skew_target before the latest clock pin goes one flavour slower
# (LVT to RVT adds about 5 ps at SS on a light leaf); a latch counts at the
# falling edge, a flop at the rising one. Leaves are judged once, on the
# routed tree; the passes after this one mend any setup or hold miss.
set eco_clock_skew_target 72.0
proc mend_early_leaves {} {
  global eco_clock_skew_target report swaps
  # Arrivals count from the clock's own edge: a latch's from the falling one
  set clocks [lmap clock [all_clocks] { expr {[$clock is_virtual] ? [continue] : [get_name $clock]} }]
  if {$clocks ne "scan_clk"} { error "ECO: shift mode should have the one clock scan_clk, not: $clocks" }
  # The clock object gives its edges in seconds, the pin properties in ps
  set fall_time [expr {[[sta::find_clock scan_clk] time fall] * 1e12}]
  set arrivals [dict create]
  set leaf_nets [dict create]
  set latest ""
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} { continue }
    if {[string match DLL* $master]} {
      set arrival [get_property $pin arrival_max_fall]
      if {[string is double -strict $arrival]} { set arrival [expr {$arrival - $fall_time}] }
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    if {![string is double -strict $arrival]} { error "ECO: no clock arrival at [get_full_name $pin]: $arrival" }
    if {$arrival < -1e6 || $arrival > 1e6} { error "ECO: no propagated clock at [get_full_name $pin]" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend arrivals [$net getName] $arrival
    dict set leaf_nets [$net getName] $net
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest eq ""} { error "ECO: no register clock pins" }
  set threshold [expr {$latest - $eco_clock_skew_target}]
  puts $report [format "latest clock pin %.2f ps, leaves whose registers all arrive before %.2f ps go slower" $latest $threshold]
  dict for {net_name times} $arrivals {
    set leaf_latest [tcl::mathfunc::max {*}$times]
    if {$leaf_latest >= $threshold} { continue }
    set net [dict get $leaf_nets $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      puts $report [format "left early leaf %s (driver %s), latest register %.2f ps" $net_name $master $leaf_latest]
      continue
    }
    set target [swap_target $master slower]
    if {$target eq ""} {
      puts $report [format "left early leaf %s (driver %s has no slower flavour), latest register %.2f ps" $net_name $master $leaf_latest]
      continue
    }
    puts $report [format "swap clock %s %s -> %s (%d registers, latest %.2f ps)" [$inst getName] $master $target [llength $times] $leaf_latest]
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr swaps
  }
}

if {$pass eq "CLOCK"} {
  mend_early_leaves
} elseif {$pass eq "WC"} {
  if {[worst_slack -max] < $eco_setup_margin} { mend_setup }
  mend_slew
  mend_hold
  # SS setup slack of every cell that a hold swap at FF could slow
  set out [open $build_dir/eco_setup_slack.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {!([swappable $name $master] || [port_hold_swappable $name $master]) || [swap_target $master slower] eq ""} { continue }
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      set s [get_property $pin slack_max]
      if {$s ne "" && $s < $worst} { set worst $s }
    }
    puts $out "$name $worst"
  }
  close $out
} elseif {$pass in {BC SHIFT_WC SHIFT_BC}} {
  set setup_slack [dict create]
  set in [open $build_dir/eco_setup_slack.txt]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { error "ECO: unparsed line in eco_setup_slack.txt: $line" }
    dict set setup_slack {*}$line
  }
  close $in
  mend_hold
}

summary after
puts $report "swaps $swaps"
close $report
puts "ECO: $swaps swaps in pass $pass"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_${pass}_setup_after.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_${pass}_hold_after.rpt

if {$pass ne "CHECK"} { write_db $build_dir/eco_$pass.odb }
