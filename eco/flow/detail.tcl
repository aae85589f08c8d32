# Detailed routing of the patch, with every other wire held
#
# A detailed route on the patched database itself sweeps the whole die in
# every pass (about 30 minutes a pass at 4 threads) and reroutes neighbours of
# the patch and clock wires as it likes. Here the router works in a scratch
# session read from the patched database's DEF: every net that the patch left
# alone is made a special net whose wires become fixed special shapes, rect
# for rect and via for via, so the router can only route the touched nets and
# must keep clear of every old wire. The touched nets' new wires are written
# out op by op (eco1_wires.txt) and splice.tcl writes them into the patched
# database, which keeps everything else of release 1.1's database.
#
# The router cannot move a held wire, so a held wire over a new cell would
# leave its pins without access. Every net with a wire shape on M1, V1 or M2
# over a new cell is routed again with the patch (a neighbour), and so is
# every net that an earlier attempt's router markers named
# (eco1_neighbours.txt, written by the make stage).
#
# Reads  $build_dir/eco1_patch.def, eco1_nets.txt, eco1_added.txt,
#        eco1_no_access.txt and eco1_neighbours.txt (if any)
# Writes $build_dir/eco1_scratch.def, eco1_wires.txt,
#        reports/eco1_route_drc.rpt, reports/eco1_detail.rpt

source flow/settings.tcl
set report_dir $build_dir/reports
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
  read_lef $lef_dir/$lef.lef
}
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
read_def $build_dir/eco1_patch.def
set block [ord::get_db_block]

proc read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return $items
}

# Touched nets: the patch's, and the nets of pins that an earlier attempt
# found without an access point (DRT-1231)
set touched [dict create]
foreach name [read_list $build_dir/eco1_nets.txt] {
  if {[$block findNet $name] eq "NULL"} { error "Detail: no net $name in the DEF" }
  dict set touched $name 1
}
set no_access $build_dir/eco1_no_access.txt
if {[file exists $no_access]} {
  foreach pin [read_list $no_access] {
    if {$pin eq ""} continue
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "Detail: no instance $inst_name" }
    set net [[$inst findITerm $pin_name] getNet]
    dict set touched [$net getName] 1
    puts "Detail: [$net getName] routed again for $pin"
  }
}

set neighbours_file $build_dir/eco1_neighbours.txt
set named_neighbours 0
if {[file exists $neighbours_file]} {
  foreach name [read_list $neighbours_file] {
    if {$name eq "" || [dict exists $touched $name]} continue
    if {[$block findNet $name] eq "NULL"} { error "Detail: no net $name" }
    dict set touched $name 1
    incr named_neighbours
  }
}
set patch_nets [dict size $touched]

# The new cells' outlines, in bins of 5 um
set bin 5000
set new_cells 0
foreach line [read_list $build_dir/eco1_added.txt] {
  regexp {^(\S+)} $line -> inst_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "Detail: no new cell $inst_name" }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend new_outlines $i,$j $outline
    }
  }
  incr new_cells
}
proc over_new_cell {x1 y1 x2 y2} {
  global bin new_outlines
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $new_outlines $i,$j]} continue
      foreach outline [dict get $new_outlines $i,$j] {
        lassign $outline a b c d
        if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} { return 1 }
      }
    }
  }
  return 0
}

# Hold every other net: its wire becomes special shapes
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
# Each held shape on a routing layer is also a routing obstruction: the router
# leaves corner spacing and the end-of-line rules unchecked against special-net
# shapes (run 15: 430 markers in the rule check of the spliced database), and
# applies them to obstructions (119 on the same patch). ECO_HOLD_SPECIAL_ONLY
# leaves the obstructions out, as run 15 first routed.
set obstruct [expr {![info exists ::env(ECO_HOLD_SPECIAL_ONLY)]}]
set held 0
set held_shapes 0
set held_vias 0
set destroyed 0
set neighbours 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $touched $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets $name }
    continue
  }
  set shapes {}
  set neighbour 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] eq "M1" && [over_new_cell {*}$box]} { set neighbour 1; break }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        set layer [$shape getTechLayer]
        if {[$layer getName] in {M1 M2} && [over_new_cell {*}$box]} { set neighbour 1; break }
        lappend shapes [list wire $layer {*}$box]
      }
    }
    if {$neighbour} break
  }
  if {$neighbour} {
    odb::dbWire_destroy $wire
    dict set touched $name 1
    incr neighbours
    incr destroyed
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y NONE
      incr held_vias
      if {$obstruct} {
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          odb::dbObstruction_create $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr held_shapes
      if {$obstruct} { odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {[llength $open_nets]} { error "Detail: untouched nets without wires: [lrange $open_nets 0 9]" }
set report [open $report_dir/eco1_detail.rpt w]
puts $report "# Detailed route of the patch with every other net held"
puts $report "patch nets             $patch_nets ($named_neighbours of them named by router markers)"
puts $report "neighbours             $neighbours (wires on M1, V1 or M2 over one of $new_cells new cells)"
puts $report "nets routed again      [dict size $touched] ($destroyed old wires destroyed)"
puts $report "held nets              $held ($held_shapes wire shapes, $held_vias vias as special shapes)"

# Global route of the touched nets (special shapes count as used tracks),
# then detailed routing, with the flow's settings. The router finds clock
# nets (routed on M4 and up, as in the flow) and critical nets by timing.
read_one_corner WC
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $report_dir/eco1_detail_congestion.rpt -verbose
# The flow's run converged in 13 iterations; a patch that is still short of
# clean after 24 is stopped, and the make stage frees the nets that the
# markers name and tries again.
set eco_route_iterations 24
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
write_def $build_dir/eco1_scratch.def

# The routed nets' wires, op by op
source eco/flow/wires.tcl
write_wires $block [lsort [dict keys $touched]] $build_dir/eco1_wires.txt
set out [open $build_dir/eco1_rerouted.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
puts $report "nets routed            $::wires_written"
close $report
