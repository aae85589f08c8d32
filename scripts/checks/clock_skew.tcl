# Clock insertion delay and skew at one corner in one mode

source flow/settings.tcl

# Limits in ps
set insertion_limits {clk_core 350 clk_half 420 clk_qtr 420}
set skew_limit 80
set crossing_skew_limit 80

# A clock tree leaf drives a few tens of clock pins. A net that feeds more
# than this many register clock pins means the tree was never built.
set max_leaf_sinks 100

# A case file may replace the limits, to show the check failing on them
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set out_dir [expr {[info exists ::env(CHECK_OUT_DIR)] ? $::env(CHECK_OUT_DIR) : "build/checks/clock_skew"}]
file mkdir $out_dir
set result_file [expr {[info exists ::env(CHECK_RESULT)] ? $::env(CHECK_RESULT) : "$out_dir/${corner}_${mode}.txt"}]
set results {}
set failures 0

proc note {line} {
  global results
  puts $line
  lappend results $line
}

proc fail {message} {
  global failures
  note "FAIL: $message"
  incr failures
}

proc finish {} {
  global failures results result_file corner mode
  set verdict [expr {$failures ? "CLOCK-SKEW FAIL $corner $mode" : "CLOCK-SKEW PASS $corner $mode"}]
  note $verdict
  set file [open $result_file w]
  puts $file [join $results \n]
  close $file
  exit [expr {$failures ? 1 : 0}]
}

note "clock_skew $corner $mode: database $database"
if {$corner ni {SS FF}} { fail "unknown corner $corner, expected SS or FF"; finish }
if {$mode ni {func shift}} { fail "unknown mode $mode, expected func or shift"; finish }
if {![file readable $database]} { fail "no database $database"; finish }
if {$spef ne "" && ![file readable $spef]} { fail "no SPEF $spef"; finish }

# Libraries at one corner
# Only one corner is loaded, because with several corners the latencies of
# generated clocks mix corners.
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $database
set block [ord::get_db_block]

# Tree present
set sinks_on_net [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "clock pin [get_full_name $pin] is open"
    continue
  }
  dict incr sinks_on_net [get_full_name $net]
}
set widest_net ""
set widest 0
dict for {net count} $sinks_on_net {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > $max_leaf_sinks} {
  fail "no clock tree: net $widest_net feeds $widest register clock pins, a leaf feeds at most $max_leaf_sinks"
  finish
}
note "clock tree present: the widest leaf net $widest_net feeds $widest register clock pins"

# Constraints
# The mode's SDC propagates every clock only when clock_tree_built is set.
set ::clock_tree_built 1
read_sdc constraints/sesia_fcp_$mode.sdc

# Clock mux selects in shift mode
# With test_mode held at 1 the timer also ties the SE pin of every clock gate
# high and disables its rising CLK to GCLK arc, although the gate is transparent
# in shift. We release test_mode and hold the AO22 select pins of the three
# clock muxes instead, so they still pass scan_clk and the gates pass both edges.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set clock_muxes {u_test_mux u_half_mux u_qtr_mux}
  foreach mux $clock_muxes {
    set select_n [get_pins -quiet u_clock_gen/$mux/u_ao/A2]
    set select [get_pins -quiet u_clock_gen/$mux/u_ao/B2]
    if {$select_n eq "" || $select eq ""} { fail "no select pins u_ao/A2 and u_ao/B2 in u_clock_gen/$mux"; finish }
    set_case_analysis 0 $select_n
    set_case_analysis 1 $select
  }
  note "mux selects held on pins instead of test_mode: u_ao/A2 = 0 and u_ao/B2 = 1 in u_clock_gen/[join $clock_muxes {, }], test_mode left free"
}

# Parasitics
# They are loaded after the SDC, because a load set later is timed wrongly
# until the SPEF is read again.
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted } else { incr routed }
}
if {$spef ne ""} {
  read_spef $spef
  note "parasitics: SPEF $spef"
} elseif {$routed && !$unrouted} {
  set rules $platform_dir/rcx_patterns.rules
  if {![file readable $rules]} { fail "no extraction rules $rules"; finish }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $out_dir/${corner}_${mode}.spef
  write_spef $spef
  read_spef $spef
  note "parasitics: extracted with $rules into $spef"
} elseif {!$routed} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  note "parasitics: estimated from placement (database not routed, no SPEF given)"
} else {
  fail "$unrouted of [expr {$routed + $unrouted}] signal nets are unrouted and no SPEF was given"
  finish
}

# Clocks of the mode
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} continue
  lappend clocks $name
  if {![$clock is_propagated]} { fail "$name is an ideal clock: the SDC did not propagate it" }
}
set expected [expr {$mode eq "func" ? {clk_core clk_half clk_qtr} : {scan_clk}}]
foreach name $expected {
  if {$name ni $clocks} { fail "the $mode SDC defines no clock $name" }
}
if {$failures} finish

# Divider flops
# A divider flop sits on the root and starts a divided tree, so it is no sink in
# either mode. The divider flops are found at the clk0 inputs (u_ao/A1) of the
# divided clock muxes.
set dividers {}
foreach mux {u_half_mux u_qtr_mux} {
  foreach start [get_fanin -to [get_pins u_clock_gen/$mux/u_ao/A1] -flat -startpoints_only -trace_arcs enabled] {
    if {![get_property $start is_port]} { lappend dividers [get_full_name [get_cells -of_objects $start]] }
  }
}
set dividers [lsort -unique $dividers]
if {![llength $dividers]} { fail "no divider flop drives u_ao/A1 of u_clock_gen/u_half_mux or u_qtr_mux"; finish }

# Active edge of each master
proc active_edge {pin} {
  global edge_of_master
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists edge_of_master($master)]} {
    set edge_of_master($master) ""
    foreach timing_edge [get_timing_edges -from $pin] {
      if {[$timing_edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set edge_of_master($master) [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      }
    }
  }
  return $edge_of_master($master)
}

# Clock arrivals
# The late arrival of the active edge at each clock pin, less the time of the
# source edge, in ps. Tags are read to learn which clock and which source edge
# each arrival belongs to. The timer searches arrivals only on demand, so a
# worst slack query runs the search first.
worst_slack -max
set arrival [dict create]
set kind [dict create]
set unclocked {}
set wrong_edge {}
set ideal [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {$instance in $dividers} continue
  set edge [active_edge $pin]
  if {$edge eq ""} { fail "no clock-to-output arc at [get_full_name $pin]"; continue }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found 0
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ \S+ ([v^])(?:min|max) (\S+) ([v^]) \((clock prop|clock ideal|genclk)\)} $tag -> pin_mark clock source_mark origin]} {
      fail "unreadable timing tag at [get_full_name $pin]: $tag"
      continue
    }
    if {$origin eq "genclk" || $pin_mark ne $mark} continue
    if {$origin eq "clock ideal"} { dict incr ideal $clock; continue }
    set source_time [[sta::find_clock $clock] time [expr {$source_mark eq "^" ? "rise" : "fall"}]]
    set latency [expr {([$path arrival] - $source_time) * 1e12}]
    if {![dict exists $arrival $clock $instance] || $latency > [dict get $arrival $clock $instance]} {
      dict set arrival $clock $instance $latency
    }
    set found 1
  }
  $paths finish
  if {!$found} {
    set other [expr {$edge eq "rise" ? "fall" : "rise"}]
    set paths [[lindex [$pin vertices] 0] path_iterator $other max]
    while {!$found && [$paths has_next]} {
      if {[string match "*(clock prop)*" [[$paths next] tag]]} { set found 1 }
    }
    $paths finish
    if {$found} { lappend wrong_edge [get_full_name $pin] } else { lappend unclocked [get_full_name $pin] }
  }
  dict set kind $instance [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "register"}]
}
dict for {clock count} $ideal {
  fail "$clock reaches $count register clock pins as an ideal clock, so it is not propagated"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no propagated clock, for example [lindex $unclocked 0]"
}
if {[llength $wrong_edge]} {
  fail "[llength $wrong_edge] register clock pins see only the inactive edge of their clock, for example\
    [lindex $wrong_edge 0], so the timer has disabled the active edge on the way (see report_disabled_edges)"
}
note "left out as divider flops: [join $dividers {, }]"

# Insertion and skew per clock
proc extreme {values which} {
  set best ""
  dict for {instance time} $values {
    if {$best eq "" || ($which eq "max" ? $time > [lindex $best 1] : $time < [lindex $best 1])} {
      set best [list $instance $time]
    }
  }
  return $best
}

note "arrivals: late arrival of the active edge at each clock pin, less the source edge time, with the SDC's derates"
note [format "%-9s %9s %6s %13s %11s %8s %10s %10s" clock registers macros "insertion ps" "earliest ps" "skew ps" "ins. limit" "skew limit"]
foreach clock $clocks {
  if {![dict exists $arrival $clock]} { fail "$clock reaches no register"; continue }
  set registers [dict filter [dict get $arrival $clock] script {instance time} { expr {[dict get $kind $instance] eq "register"} }]
  set macros [dict filter [dict get $arrival $clock] script {instance time} { expr {[dict get $kind $instance] eq "macro"} }]
  if {![dict size $registers]} { fail "$clock reaches no flop or latch"; continue }
  lassign [extreme [dict get $arrival $clock] max] latest_instance latest
  lassign [extreme $registers max] last_register last_time
  lassign [extreme $registers min] first_register first_time
  set skew [expr {$last_time - $first_time}]
  set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
  note [format "%-9s %9d %6d %13.1f %11.1f %8.1f %10s %10s" $clock [dict size $registers] [dict size $macros] \
    $latest $first_time $skew [expr {$limit eq "" ? "-" : $limit}] $skew_limit]
  note "  latest at $latest_instance, earliest register $first_register, latest register $last_register"
  set ranked [lsort -real -stride 2 -index 1 $registers]
  set earliest {}
  foreach {instance time} [lrange $ranked 0 5] { lappend earliest [format "%s %.1f" $instance $time] }
  note "  earliest registers: [join $earliest {, }]"
  set latest_list {}
  foreach {instance time} [lrange [lreverse $ranked] 0 11] { lappend latest_list [format "%s %.1f" $time $instance] }
  note "  latest registers: [join $latest_list {, }]"
  if {[dict size $macros]} {
    lassign [extreme $macros min] -> macro_first
    lassign [extreme $macros max] -> macro_last
    note [format "  macro clock pins from %.1f to %.1f ps" $macro_first $macro_last]
  }
  if {$limit ne "" && $latest >= $limit} {
    fail [format "%s insertion delay %.1f ps at %s is over the limit of %s ps" $clock $latest $latest_instance $limit]
  }
  if {$skew >= $skew_limit} {
    fail [format "%s skew %.1f ps is over the limit of %s ps" $clock $skew $skew_limit]
  }
}

# Skew between clocks
# For every endpoint of a timed path from one clock to the other, the launch
# registers are the startpoints in its fan-in that the launch clock reaches.
# Each launch and capture pair gives the capture clock's arrival at the
# capture register less the launch clock's arrival at the launch register.
if {$mode eq "func"} {
  note "crossing skew: capture clock arrival at the capture register less launch clock arrival at the launch register,"
  note "  over every launch register in the fan-in of each endpoint of a timed path between the two clocks"
  note [format "%-18s %10s %15s  %s" "crossing" "pairs" "worst diff. ps" "launch -> capture"]
  foreach {first second} {clk_core clk_half clk_core clk_qtr clk_half clk_qtr} {
    set pairs 0
    set worst ""
    set missing {}
    foreach {launch capture} [list $first $second $second $first] {
      set endpoints [dict create]
      foreach side {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                            -group_path_count 1000000 -endpoint_path_count 1] {
          set endpoint [get_property $path_end endpoint]
          if {![get_property $endpoint is_port]} { dict set endpoints [get_full_name $endpoint] $endpoint }
        }
      }
      foreach endpoint [dict values $endpoints] {
        set capture_instance [get_full_name [get_cells -of_objects $endpoint]]
        if {![dict exists $arrival $capture $capture_instance]} {
          lappend missing $capture_instance
          continue
        }
        set capture_time [dict get $arrival $capture $capture_instance]
        foreach start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
          if {[get_property $start is_port]} continue
          set launch_instance [get_full_name [get_cells -of_objects $start]]
          if {![dict exists $arrival $launch $launch_instance]} continue
          incr pairs
          set difference [expr {$capture_time - [dict get $arrival $launch $launch_instance]}]
          if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference "$launch_instance ($launch)" "$capture_instance ($capture)"]
          }
        }
      }
    }
    if {[llength $missing]} {
      fail "[llength $missing] capture registers between $first and $second have no arrival, for example [lindex $missing 0]"
    }
    if {$worst eq ""} {
      note [format "%-18s %10d %15s  %s" $first/$second 0 - "no timed paths between them"]
      continue
    }
    lassign $worst difference launch_instance capture_instance
    note [format "%-18s %10d %15.1f  %s -> %s" $first/$second $pairs $difference $launch_instance $capture_instance]
    if {abs($difference) >= $crossing_skew_limit} {
      fail [format "skew between %s and %s is %.1f ps, over the limit of %s ps" $first $second [expr {abs($difference)}] $crossing_skew_limit]
    }
  }
}

finish
