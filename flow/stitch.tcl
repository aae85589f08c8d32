# Scan chain stitching by clock tree leaf and location

source flow/settings.tcl
read_db $build_dir/cts.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# Clock tree of a register
# The clock pin's net is followed back through clock gates and buffers to the
# output of one of the three clock muxes in u_clock_gen.
proc clock_tree {inst} {
  global tree_roots
  set net [input_net $inst CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set name [string map {\\ ""} [$source getName]]
    if {[dict exists $tree_roots $name]} { return [dict get $tree_roots $name] }
    set master [[$source getMaster] getName]
    switch -glob $master {
      ICG* { set net [input_net $source CLK] }
      BUF* - HB* { set net [input_net $source A] }
      default { return "" }
    }
  }
  return ""
}

set tree_roots [dict create \
  u_clock_gen/u_test_mux/u_ao core \
  u_clock_gen/u_half_mux/u_ao half \
  u_clock_gen/u_qtr_mux/u_ao qtr]
# The trees follow one another in this order along the chains. clk_qtr
# comes between the other two, so that neither lockup latch hangs on a
# clk_half leaf: a latch opens on the falling edge, which reached the
# clk_half leaves 23 ps after their rising edge in shift mode at SS, and the
# lockup latch on a clk_half leaf was 23 ps later than any register in run
# 10 (shift-mode skew 89.3 ps against 80).
set tree_order {core qtr half}

# Scan registers by tree
set flops [dict create core {} half {} qtr {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set tree [clock_tree $inst]
  if {$tree eq ""} {
    error "Stitch: no clock tree found for [$inst getName]"
  }
  dict lappend flops $tree $inst
}
set total 0
foreach tree $tree_order {
  set count [llength [dict get $flops $tree]]
  incr total $count
  puts "Stitch: $count scan registers on the $tree tree"
}

# Order within a tree
# The chains are stitched after the clock trees, so that consecutive registers
# share a leaf and a shift path between them sees no skew. The leaves of a
# tree are split by x into stripes of equal count, one for each chain the tree
# fills, and each stripe is walked north and back south in two halves, so that
# a chain that fills one stripe starts and ends near the scan pins on the
# south edge. Inside a leaf the registers follow the same direction.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {axis list {order -increasing}} {
  set keyed [lmap inst $list { list [lindex [center $inst] $axis] [$inst getName] $inst }]
  return [lmap item [lsort $order -index 0 -integer [lsort -index 1 $keyed]] { lindex $item 2 }]
}

proc leaf_center {members} {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc sort_leaves {axis leaves order} {
  set keyed [lmap leaf $leaves { list [lindex [dict get $::leaf_centers $leaf] $axis] $leaf }]
  return [lmap item [lsort $order -index 0 -integer [lsort -index 1 $keyed]] { lindex $item 1 }]
}

set chain_count 16
set order {}
set leaf_count 0
set leaf_centers [dict create]
foreach tree $tree_order {
  set members_of [dict create]
  foreach inst [dict get $flops $tree] {
    dict lappend members_of [[input_net $inst CLK] getName] $inst
  }
  dict for {leaf members} $members_of {
    dict set leaf_centers $leaf [leaf_center $members]
  }
  set leaves [sort_leaves 0 [dict keys $members_of] -increasing]
  set count [llength $leaves]
  incr leaf_count $count
  set stripes [expr {max(1, round(double($chain_count) * [llength [dict get $flops $tree]] / $total))}]
  set halves [expr {min($count, 2 * $stripes)}]
  for {set half 0} {$half < $halves} {incr half} {
    set first [expr {$half * $count / $halves}]
    set last [expr {($half + 1) * $count / $halves - 1}]
    set direction [expr {$half % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach leaf [sort_leaves 1 [lrange $leaves $first $last] $direction] {
      lappend order {*}[sort_by 1 [dict get $members_of $leaf] $direction]
    }
  }
}
puts "Stitch: $leaf_count clock leaves"

# Chains
# The ordered list is cut into sixteen pieces of equal length. A piece never
# ends on a synchronizer's first stage, because the tester would then sample a
# register that is fed from another clock domain in capture.
proc is_first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  if {$chain < $chain_count - 1} {
    while {[is_first_stage [lindex $order [expr {$end - 1}]]]} { incr end }
  }
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}
if {[is_first_stage [lindex $order end]]} {
  error "Stitch: the last chain ends on a synchronizer first stage"
}

# Connections
# A lockup latch, open while its clock is low, is put where a chain passes
# from one tree to another. It is clocked by the tree that launches, so the
# bit is held for half a cycle against skew between the trees.
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups 0
set pairs 0
set shared_pairs 0
set report [open $build_dir/reports/scan_chains.rpt w]
set order_file [open $build_dir/reports/scan_chain_order.txt w]

proc port_bit {name index} {
  set bterm [[ord::get_db_block] findBTerm "${name}\[$index\]"]
  if {$bterm eq "NULL"} { error "Stitch: no port ${name}\[$index\]" }
  return $bterm
}

proc place_near {inst reference} {
  set location [$reference getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # Scan input buffer
  set scan_in [port_bit scan_in $chain]
  set pin_net [$scan_in getNet]
  if {$pin_net eq "NULL"} {
    set pin_net [odb::dbNet_create $block "scan_in_pin_$chain"]
    $scan_in connect $pin_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $pin_net
  set previous_net [odb::dbNet_create $block "scan_in_net_$chain"]
  [$buffer findITerm Y] connect $previous_net
  place_near $buffer [lindex $members 0]

  set previous_tree ""
  set previous_inst ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous_inst ne ""} {
      incr pairs
      if {[input_net $inst CLK] eq [input_net $previous_inst CLK]} { incr shared_pairs }
    }
    set tree [clock_tree $inst]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [input_net $previous_inst CLK]
      set previous_net [odb::dbNet_create $block "scan_lockup_net_${chain}_$chain_lockups"]
      [$latch findITerm Q] connect $previous_net
      place_near $latch $previous_inst
      puts $order_file "$chain [$latch getName] lockup"
      incr chain_lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [input_net $inst QN]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_out_net_[string map {/ _ \\ _ \[ _ \] _} [$inst getName]]"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_tree $tree
    set previous_inst $inst
    puts $order_file "$chain [$inst getName] $tree"
  }

  # Scan output
  # Synthesis left a buffer from a tie cell on each scan_out pin. The buffer
  # is kept as the port's driver and its input moves to the chain.
  set scan_out [port_bit scan_out $chain]
  set out_net [$scan_out getNet]
  set out_driver [driver_of $out_net]
  if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    error "Stitch: scan_out\[$chain\] has no buffer"
  }
  set out_buffer [$out_driver getInst]
  set buffer_input [$out_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength $members]
  set inverting [expr {$length % 2}]
  puts $report "chain $chain length $length lockups $chain_lockups inverting $inverting first [string map {\\ ""} [[lindex $members 0] getName]] last [string map {\\ ""} [[lindex $members end] getName]]"
  incr lockups $chain_lockups
}
close $report
set leaf_report [open $build_dir/reports/scan_leaves.rpt w]
puts $leaf_report "clock_leaves $leaf_count"
puts $leaf_report "shift_pairs $pairs"
puts $leaf_report "shift_pairs_on_one_leaf $shared_pairs"
close $leaf_report
close $order_file
puts "Stitch: $chain_count chains, $total registers, $lockups lockup latches, $shared_pairs of $pairs shift pairs on one leaf"

# Legalize the new cells
detailed_placement
check_placement -verbose

write_db $build_dir/stitch.odb
write_verilog $build_dir/scan_stitched.v
