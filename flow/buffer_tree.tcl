# Buffer tree for a static control net, built by location after global placement

# The loads are cut into groups of at most max_fanout by stripes in x and runs
# in y, and each group gets a buffer at its middle. The buffer inputs are
# grouped again until the root drives at most max_fanout of them. Every net and
# buffer of the tree is held, so that later repair does not string the
# buffers into chains, as the resizer did on scan_en.
proc build_buffer_tree {root_net loads prefix} {
  global buffer_tree_fanout buffer_tree_leaf_master buffer_tree_upper_master buffer_tree_top_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set level 0
  set current $loads
  set created 0
  set tree_cells {}
  set tree_nets {}
  while {[llength $current] > $buffer_tree_fanout} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $buffer_tree_leaf_master : $buffer_tree_upper_master}]]
    set group_count [expr {int(ceil(double([llength $current]) / $buffer_tree_fanout))}]
    set stripes [expr {max(1, int(round(sqrt($group_count))))}]
    set keyed [lmap iterm $current { lassign [$iterm getAvgXY] found x y; list $x $y $iterm }]
    set keyed [lsort -integer -index 0 $keyed]
    set next {}
    set stripe_size [expr {int(ceil(double([llength $keyed]) / $stripes))}]
    for {set first 0} {$first < [llength $keyed]} {incr first $stripe_size} {
      set stripe [lsort -integer -index 1 [lrange $keyed $first [expr {$first + $stripe_size - 1}]]]
      for {set start 0} {$start < [llength $stripe]} {incr start $buffer_tree_fanout} {
        set group [lrange $stripe $start [expr {$start + $buffer_tree_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach item $group {
          set sum_x [expr {$sum_x + [lindex $item 0]}]
          set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        set name ${prefix}_${level}_$created
        set net [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block $master $name]
        incr created
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend tree_cells $buffer
        lappend tree_nets $net
        lappend next [$buffer findITerm A]
      }
    }
    set current $next
  }
  # One strong buffer in the middle of the last level takes the port's wire,
  # so that the port drives a single load.
  set sum_x 0
  set sum_y 0
  foreach iterm $current {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set net [odb::dbNet_create $block ${prefix}_top_net]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_tree_top_master] ${prefix}_top]
  foreach iterm $current {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root_net
  $buffer setLocation [expr {$sum_x / [llength $current]}] [expr {$sum_y / [llength $current]}]
  $buffer setPlacementStatus PLACED
  lappend tree_cells $buffer
  lappend tree_nets $net
  incr created

  foreach buffer $tree_cells { $buffer setDoNotTouch 1 }
  foreach net [concat $tree_nets [list $root_net]] { $net setDoNotTouch 1 }
  puts "Buffer tree [$root_net getName]: [llength $loads] loads, $level levels, $created buffers"
  return $level
}
