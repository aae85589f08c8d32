# Global placement, timing repair and detailed placement

source flow/settings.tcl
read_corner_libraries
read_db $build_dir/scan.odb
read_sdc $sdc_func
# The flow's own fanout limit for repair (flow/settings.tcl)
set_max_fanout $repair_max_fanout [current_design]

# Parasitics estimate
# Clock nets will be routed on M5, which has about a third of the platform's
# average clock wire resistance.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set_dont_use $dont_use_cells

# The clock muxes and the matched delay are sized in the RTL to balance the
# divided trees against clk_core, so repair must leave them as they are.
set_dont_touch [get_cells {u_clock_gen/u_test_mux/* u_clock_gen/u_half_mux/* u_clock_gen/u_qtr_mux/* u_clock_gen/u_match_delay*}]

# Tie cells
# Synthesis leaves one tie cell for each constant, so each load gets its own.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Clock generator
# The root mux, the divider flops, the matched delay and the divided clock
# muxes are placed together beside the clk_core pin, one row each, and held
# there. The divided trees then start from the same spot as the clk_core
# trunk, and the root net stays a few microns long. This is done after global
# placement, because the placer's timing-driven buffering stopped on an
# OpenSTA assertion with these cells held from the start. The nets into the
# muxes are left alone by repair, since the clock tree stage gives the
# dividers drivers of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin_box [[[$block findBTerm clk_core] getBPins] getBBox]
set clock_pin_y [expr {([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core_box [$block getCoreArea]
set first_row_y [expr {[$core_box yMin] + $row_height * int(($clock_pin_y - [$core_box yMin]) / $row_height) - 5 * $row_height}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_x [expr {[$core_box xMin] + $site_width * round($clock_generator_offset * $dbu / $site_width)}]
set row_orients [dict create]
foreach db_row [$block getRows] {
  dict set row_orients [lindex [$db_row getOrigin] 1] [$db_row getOrient]
}
set row $first_row_y
foreach pattern $clock_generator_cells {
  foreach cell [get_cells $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    $inst setOrient [dict get $row_orients $row]
    $inst setLocation $cluster_x $row
    $inst setPlacementStatus FIRM
    set row [expr {$row + $row_height}]
  }
}

# Buffer trees of the static controls
# Repair leaves a net under case analysis alone, and test_mode drove 494 pins
# unbuffered that way in run 7. scan_en and test_mode therefore get trees of
# their own, built by location. The select pins of the clock muxes are held
# (dont_touch above), so they stay on the test_mode port's net with the
# tree's root buffer.
source flow/buffer_tree.tcl

# Port buffers
# A buffer at the port's pin takes all of the port's loads, and is held.
proc port_buffer {port master name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    # Held loads (the clock muxes) are opened for the move and held again
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $out
    if {$held} { $inst setDoNotTouch 1 }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $out
}

# test_mode enters on the south edge and reaches the clock muxes beside the
# clk_core pin on the west edge. Driven from its pin alone, that wire had
# 0.57 ns of slew at SS in run 10 (limit 0.32 ns), so a strong buffer at the
# pin takes it; the muxes and the tree's root buffer hang on its output.
set test_mode_net [port_buffer test_mode $test_mode_port_master test_mode_port_buffer]
set held_cells [lmap cell [get_cells {u_clock_gen/u_test_mux/* u_clock_gen/u_half_mux/* u_clock_gen/u_qtr_mux/* u_clock_gen/u_match_delay*}] { sta::sta_to_db_inst $cell }]
foreach port {scan_en test_mode} {
  set port_net [expr {$port eq "test_mode" ? $test_mode_net : [[$block findBTerm $port] getNet]}]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $held_cells} { lappend loads $iterm }
  }
  build_buffer_tree $port_net $loads ${port}_tree
}

# Repeaters on the test_mode wire
# From the pin on the south edge the port buffer's wire runs to the clock muxes
# beside the clk_core pin and to the tree's root buffer. In run 11 it gave
# 0.356 ns of slew at TT at test_mode_tree_top/A (limit 0.32), and repair
# leaves the held net alone. Each of the two groups of loads (the muxes, the
# tree's root) is therefore reached through a chain of held repeaters, one
# every test_mode_repeater_step um of Manhattan distance.
set test_mode_repeater_step 40
proc repeat_to {net iterms prefix} {
  global test_mode_repeater_step test_mode_port_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[$net getFirstOutput] getInst] getLocation] from_x from_y
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set to_x [expr {$sx / [llength $iterms]}]
  set to_y [expr {$sy / [llength $iterms]}]
  set distance [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
  # The held nets are opened for the edit and held again with the new ones.
  set held_nets [list $net]
  $net setDoNotTouch 0
  set count [expr {int(ceil($distance / $test_mode_repeater_step)) - 1}]
  set current $net
  for {set k 1} {$k <= $count} {incr k} {
    # Along the wire's path, up or down the edge's channel first, then across
    set along [expr {double($k) / ($count + 1) * (abs($to_x - $from_x) + abs($to_y - $from_y))}]
    if {$along <= abs($to_y - $from_y)} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set rest [expr {$along - abs($to_y - $from_y)}]
      set x [expr {$from_x + ($to_x > $from_x ? $rest : -$rest)}]
      set y $to_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $test_mode_port_master] ${prefix}_$k]
    set out [odb::dbNet_create $block ${prefix}_${k}_net]
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend held_nets $out
    set current $out
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $current
    if {$held} { $inst setDoNotTouch 1 }
  }
  foreach held_net $held_nets { $held_net setDoNotTouch 1 }
  puts [format "test_mode: %d repeaters over %.1f um to %d loads (%s)" $count $distance [llength $iterms] $prefix]
}
set mux_pins {}
set tree_pins {}
foreach iterm [$test_mode_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[$iterm getInst] in $held_cells} { lappend mux_pins $iterm } else { lappend tree_pins $iterm }
}
repeat_to $test_mode_net $mux_pins test_mode_mux_repeater
repeat_to $test_mode_net $tree_pins test_mode_tree_repeater

set_dont_touch [get_nets -of_objects [get_pins {u_clock_gen/u_test_mux/u_ao/A1 u_clock_gen/u_test_mux/u_ao/B1 u_clock_gen/u_half_mux/u_ao/A1 u_clock_gen/u_half_mux/u_ao/B1 u_clock_gen/u_qtr_mux/u_ao/A1 u_clock_gen/u_qtr_mux/u_ao/B1}]]

# Repair
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns 100

# Detailed placement
detailed_placement
optimize_mirroring

# Repair after legalization
# Legalization moves cells and costs the tightest paths a few ps, so setup is
# repaired once more, with a margin for the second legalization of the changed
# cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100

# Every data input that still meets logic directly gets a port buffer (in
# run 10 noc_valid and axi_awvalid did, and noc_valid's direct path missed
# hold in shift mode at SS by 1.9 ps).
set port_buffers 0
set port_list [open $build_dir/reports/port_buffers.rpt w]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in $clock_ports || $port in {scan_en test_mode}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} { continue }
  port_buffer $port $port_buffer_master input_port_buffer_$port_buffers
  puts $port_list "input_port_buffer_$port_buffers $port"
  incr port_buffers
}
close $port_list
puts "Port buffers: $port_buffers inputs that met logic directly"

detailed_placement
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set report_dir $build_dir/reports
report_checks -corner WC -path_delay max -group_path_count 20 -format end > $report_dir/place_setup_end.rpt
report_checks -corner WC -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_paths.rpt
report_checks -corner BC -path_delay min -group_path_count 5 -format end > $report_dir/place_hold_end.rpt
set summary [open $report_dir/place_timing.rpt w]
foreach clock {clk_core clk_half clk_qtr} {
  set paths [find_timing_paths -corner WC -path_delay max -group_path_count 100000 -endpoint_path_count 1 -to [get_clocks $clock]]
  set worst 1e30
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts $summary [format "%-9s worst slack %8.1f ps  TNS %10.1f ps  endpoints %d" $clock $worst $total [llength $paths]]
}
puts $summary [format "design    worst slack %8.1f ps  TNS %10.1f ps" [worst_slack -corner WC -max] [total_negative_slack -corner WC -max]]
close $summary
report_design_area

# Worst paths by start and end point
# A bound from a reset port has no capture clock, and asking for it raises
# STA-2204, which is silenced here.
suppress_message STA 2204
set worst_paths [open $report_dir/place_worst_paths.rpt w]
puts $worst_paths [format "%9s  %-8s  %-8s  %s -> %s" slack launch capture startpoint endpoint]
foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  if {[catch {get_name [get_property $path startpoint_clock]} launch]} { set launch - }
  if {[catch {get_name [get_property $path endpoint_clock]} capture]} { set capture - }
  puts $worst_paths [format "%9.1f  %-8s  %-8s  %s -> %s" [get_property $path slack] $launch $capture \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst_paths
unsuppress_message STA 2204

# Every endpoint must be constrained
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[regexp {There are ([0-9]+) unconstrained endpoints} $unconstrained -> count]} {
  error "Placement: $count unconstrained endpoints"
}

write_db $build_dir/place.odb
