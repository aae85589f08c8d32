# Clock trees

source flow/settings.tcl
read_corner_libraries
read_db $build_dir/place.odb
read_sdc $sdc_func

set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set_dont_use $dont_use_cells

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Clock generator drivers
# The root mux is too weak for the trunk, and each divider flop drives its
# clock mux through an inverter that synthesis shares with the phase logic.
# A strong buffer beside the root mux takes the trunk, and each divider gets
# an inverter of its own for the clock mux and a buffer for everything else,
# all placed with the clock generator, so the divided clocks start early and
# with sharp edges.
set db [ord::get_db]
set clock_generator [get_cells {u_clock_gen/u_test_mux/* u_clock_gen/u_half_mux/* u_clock_gen/u_qtr_mux/* u_clock_gen/u_match_delay*}]
unset_dont_touch $clock_generator
unset_dont_touch [get_nets -of_objects [get_pins {u_clock_gen/u_test_mux/u_ao/A1 u_clock_gen/u_test_mux/u_ao/B1 u_clock_gen/u_half_mux/u_ao/A1 u_clock_gen/u_half_mux/u_ao/B1 u_clock_gen/u_qtr_mux/u_ao/A1 u_clock_gen/u_qtr_mux/u_ao/B1}]]

proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $keep} continue
    $iterm disconnect
    $iterm connect $to
  }
}

proc add_cell {master name input output reference} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set location [$reference getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

set test_mux [sta::sta_to_db_inst [get_cells u_clock_gen/u_test_mux/u_ao]]
set root_net [[$test_mux findITerm Y] getNet]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
set keep [lmap cell [get_cells {u_clock_gen/divider* u_clock_gen/u_match_delay0}] { sta::sta_to_db_inst $cell }]
move_loads $root_net $trunk_net $keep
add_cell $clock_trunk_master clock_trunk_buffer $root_net $trunk_net $test_mux

foreach cell [get_cells u_clock_gen/divider*] {
  set flop [sta::sta_to_db_inst $cell]
  set index [regsub {.*divider\\?\[([0-9])\\?\].*} [$flop getName] {\1}]
  set mux [sta::sta_to_db_inst [get_cells [expr {$index ? "u_clock_gen/u_qtr_mux/u_ao" : "u_clock_gen/u_half_mux/u_ao"}]]]
  set output_net [[$flop findITerm QN] getNet]

  # The mux input that the divider reaches through synthesis's inverter
  set mux_pin [$mux findITerm A1]
  set old_net [$mux_pin getNet]

  set logic_net [odb::dbNet_create $block divider_logic_$index]
  move_loads $output_net $logic_net {}
  add_cell $divider_logic_master divider_logic_buffer_$index $output_net $logic_net $flop
  set clock_net [odb::dbNet_create $block divider_clock_$index]
  $clock_net setSigType CLOCK
  $mux_pin disconnect
  $mux_pin connect $clock_net
  add_cell $divider_inverter_master divider_clock_inverter_$index $output_net $clock_net $mux

  # An inverter or buffer left with no load is removed
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set orphan [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^(INV|BUF)} [[$orphan getMaster] getName]]} break
    set upstream [[$orphan findITerm A] getNet]
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
}
detailed_placement

# Clock gates
# The configuration clock gates are ICGx1 in the RTL wrapper. Each drives a
# subtree of 33 registers, and at that size its slow edge set the latency that
# the rest of clk_core was balanced to, so each gate is swapped for a stronger
# one of the same function.
foreach cell [get_cells -hierarchical *u_icg] {
  [sta::sta_to_db_inst $cell] swapMaster [$db findMaster $clock_gate_master]
}

# Each gate is moved to the middle of the registers that it clocks, so that
# its subtree is short and the tree builder balances the gate as a leaf of
# clk_core.
set largest_move 0
foreach cell [get_cells -hierarchical *u_icg] {
  set gate [sta::sta_to_db_inst $cell]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count} {
    lassign [$gate getLocation] old_x old_y
    set new_x [expr {$sum_x / $count}]
    set new_y [expr {$sum_y / $count}]
    set largest_move [expr {max($largest_move, abs($new_x - $old_x) + abs($new_y - $old_y))}]
    $gate setLocation $new_x $new_y
  }
}
puts [format "Clock tree: clock gates moved to their registers, at most %.1f um" [expr {double($largest_move) / [$block getDbUnitsPerMicron]}]]
detailed_placement

# Root sinks
# The divider flops and the matched delay stay on the root mux output, ahead
# of the clk_core trunk, so that the divided trees start early enough to be
# balanced to clk_core. They are held off while the trees are built, and so
# are the macros' clock pins, because the tree builder would give the macros
# a tree of their own that arrives well ahead of the registers. The macros
# join register leaves after the tree is built.
set root_sinks {}
set macro_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] in $keep} { lappend root_sinks $iterm }
}
foreach iterm [$trunk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_sinks $iterm }
}
foreach iterm [concat $root_sinks $macro_sinks] {
  $iterm disconnect
}
puts "Clock tree: [llength $root_sinks] root sinks and [llength $macro_sinks] macro clock pins held back"

# Trees
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

foreach iterm $root_sinks {
  $iterm connect $root_net
}

# Divided clock roots
# The tree builder puts a divided tree's first buffer at the middle of its
# sinks. In run 16 clk_half's first buffer stood 69.5 um from its clock mux, so
# the mux (an AO22x2) drove that wire with 100 ps of slew at SS, and clk_half
# reached its registers about 30 ps after clk_core's. Each such buffer is
# moved beside its mux, so that the strong buffer drives the long wire.
foreach mux {u_half_mux u_qtr_mux} {
  set mux_inst [sta::sta_to_db_inst [get_cells u_clock_gen/$mux/u_ao]]
  set mux_net [[$mux_inst findITerm Y] getNet]
  lassign [$mux_inst getLocation] mux_x mux_y
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set root_buffer [$iterm getInst]
    if {![string match BUF* [[$root_buffer getMaster] getName]]} continue
    lassign [$root_buffer getLocation] x y
    $root_buffer setLocation $mux_x $mux_y
    puts [format "Clock tree: %s moved %.1f um to %s" [$root_buffer getName] \
      [expr {double(abs($x - $mux_x) + abs($y - $mux_y)) / [$block getDbUnitsPerMicron]}] $mux]
  }
}

# The clock muxes and the matched delay are sized in the RTL to balance the
# divided trees against clk_core, so repair must leave them as they are.
set_dont_touch $clock_generator

# Macro clock pins
# Each macro gets a leaf buffer of its own, beside its clock pin, driven from
# the net that drives the register leaf buffer nearest that pin. A macro clock
# pin loads a net as much as a dozen registers, so on a shared leaf or branch
# it slowed the registers there by up to 90 ps at FF.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master]} {
        set has_register 1
      } elseif {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
    if {$has_register} { lappend leaves $net }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

set leaves [leaf_nets $trunk_net]
set macro_count 0
foreach iterm $macro_sinks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    set location [driver_location $net]
    if {![llength $location] || ![lindex $location 0]} continue
    lassign $location found x y
    set driver [lindex [lmap i [$net getITerms] { expr {[$i isOutputSignal] ? $i : [continue]} }] 0]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "Clock tree: no leaf net for [[$iterm getInst] getName]" }
  set leaf_driver [lindex [lmap i [$best getITerms] { expr {[$i isOutputSignal] ? $i : [continue]} }] 0]
  set best [[[$leaf_driver getInst] findITerm A] getNet]
  set macro [$iterm getInst]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_count]
  $macro_net setSigType CLOCK
  $iterm connect $macro_net
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_macro_$macro_count]
  incr macro_count
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s gets %s on %s" [plain [$macro getName]] [$buffer getName] [plain [$best getName]]]
}

# Wide leaves
# A register leaf whose loads span more than clock_leaf_span (x plus y) is cut
# in two across its longer side, and the far half gets a buffer of the leaf's
# master, driven from the same parent net, at that half's middle. In run 10
# clknet_leaf_91 spread over 57 um in y and gave 73.5 ps of clock-pin slew at
# TT (limit 60 ps); its registers were also the latest of clk_core. The leaves
# of the divided clocks are cut too: in run 16 two clk_half leaves of 65.5 and
# 77.8 um were left whole, and one gave 77.7 ps of clock-pin slew at TT.
set split_count 0
set dbu [$block getDbUnitsPerMicron]
proc centroid {group} {
  set sx 0
  set sy 0
  foreach l $group { set sx [expr {$sx + [lindex $l 0]}] ; set sy [expr {$sy + [lindex $l 1]}] }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}
# Cuts one leaf net in two if it spans too far and returns the far half's new
# net, or an empty string.
# A net is cut when its loads span more than the limit named by span_name, or
# when it has more than max_loads loads; a net of fewer than four loads is kept.
proc split_leaf {net span_name max_loads} {
  global block dbu split_count
  upvar #0 $span_name span_limit
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set leaf_buffer [$driver getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} { return "" }
  set parent [[$leaf_buffer findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] < 4} { return "" }
  set xs [lmap l $loads { lindex $l 0 }]
  set ys [lmap l $loads { lindex $l 1 }]
  set x_range [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_range [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$x_range + $y_range <= $span_limit * $dbu && [llength $loads] <= $max_loads} { return "" }
  set axis [expr {$x_range >= $y_range ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  lassign [centroid $low] low_x low_y
  lassign [centroid $high] high_x high_y
  set far [expr {abs($low_x - $buffer_x) + abs($low_y - $buffer_y) > abs($high_x - $buffer_x) + abs($high_y - $buffer_y) ? $low : $high}]
  lassign [centroid $far] far_x far_y
  set split_net [odb::dbNet_create $block clknet_split_$split_count]
  $split_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $split_net setNonDefaultRule [$net getNonDefaultRule] }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_split_$split_count]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $split_net
  foreach l $far {
    set iterm [lindex $l 2]
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation [expr {int($far_x)}] [expr {int($far_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s spanned %.1f um; %d of its %d loads moved to %s" [$net getName] \
    [expr {double($x_range + $y_range) / $dbu}] [llength $far] [llength $loads] [$buffer getName]]
  incr split_count
  return $split_net
}
# Both halves are judged again, so that no leaf is left wider than the span:
# in run 11 the near half of a cut leaf still gave 64.0 ps at TT on three pins.
# A level net of a tree that drives registers itself is judged as a leaf too.
# With few sinks the tree builder can hang registers straight from a level net,
# and its name then depends on the tree's shape: in run 19 clknet_2_0_0_clk_qtr
# drove 11 registers over 111.6 um, was taken by neither rule, and gave 69.0 ps
# of clock-pin slew at TT on the qtr reset synchronizer.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set queue {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clknet_leaf_[0-9]+_(clock_trunk_regs|clk_half|clk_qtr)$} $name]} {
    lappend queue $net
  } elseif {[regexp {^clknet_[0-9].*_(clock_trunk_regs|clk_half|clk_qtr)$} $name] && [drives_registers $net]} {
    lappend queue $net
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set split_net [split_leaf $net clock_leaf_span 1000000]
  if {$split_net ne ""} { lappend queue $net $split_net }
}
puts "Clock tree: $split_count cuts of wide leaves"

# Crowded branches
# Each cut adds a load to the branch net above the leaf, and the tree builder's
# last H-tree level already drives 9 to 19 leaves over 53 to 97 um. In run 16's
# clock stage these nets carried 13 to 25 buffers, their far leaves saw input
# slews of 65 to 237 ps at SS, and the leaves under clknet_4_1_0 (97.5 um, 17
# loads) clocked the latest clk_core registers 87 ps after the earliest. The
# divided trees have one such level, and once their wide leaves were cut it
# drove 14 leaves over 111 um, with 122 ps of input slew at SS. A branch net
# with more than clock_branch_loads loads, or wider than clock_branch_span, is
# cut the same way, its far half driven from the net above it, so each
# register still sees the same number of buffers. The levels are taken from
# the bottom up, so that a cut's new load is judged with its own level.
set clock_branch_loads 10
set clock_branch_span 60
set branch_cuts 0
foreach level {4 3 2 1} {
  set queue {}
  foreach net [$block getNets] {
    if {[regexp "^clknet_${level}_\[0-9\]+_(0_clock_trunk_regs|_leaf_clk_half|_leaf_clk_qtr)\$" [$net getName]]} { lappend queue $net }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set split_net [split_leaf $net clock_branch_span $clock_branch_loads]
    if {$split_net ne ""} {
      lappend queue $net $split_net
      incr branch_cuts
    }
  }
}
puts "Clock tree: $branch_cuts cuts of crowded branch nets"

# Clock gate delay
# The tree builder brought the gated subtrees in about 30 ps ahead of the
# other clk_core registers (266.9 ps against 320.0 ps latest at SS on the
# run 8 tree), which made the shift-mode skew 90.2 ps. One BUFx4 in front of
# each gate's clock pin delays its subtree to the middle of the spread.
set gate_delay_master BUFx4_ASAP7_75t_L
set gate_count 0
foreach cell [get_cells -hierarchical *u_icg] {
  set gate [sta::sta_to_db_inst $cell]
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set delayed_net [odb::dbNet_create $block clock_gate_delay_net_$gate_count]
  $delayed_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $gate_delay_master] clock_gate_delay_$gate_count]
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $delayed_net
  $clock_pin disconnect
  $clock_pin connect $delayed_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr gate_count
}
puts "Clock tree: a delay buffer in front of each of $gate_count clock gates"
detailed_placement

# Clock nets keep the tree builder's non-default rules through routing.
report_design_area
write_db $build_dir/cts.odb
