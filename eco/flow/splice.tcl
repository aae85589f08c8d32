# The patch's new wires into the patched database
#
# Reads eco1_patch.odb, takes the old wires off the touched nets, and writes
# each touched net's wire from eco1_wires.txt (detail.tcl) op by op with the
# database's wire encoder. Block vias that the router made in the scratch
# session are made here from the scratch DEF's VIAS section parameters.
# Writes eco1_route.odb and eco1_route.def (for the wire comparison).

source flow/settings.tcl
read_db $build_dir/eco1_patch.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "Splice: no layer $name" }
  return $layer
}

set file [open $build_dir/eco1_wires.txt]
set lines [split [string trim [read $file]] \n]
close $file

set encoder [odb::dbWireEncoder]
set nets 0
set pending_path {}
set junctions [dict create]
proc flush_path {} {
  # A path is written once the next op shows whether a rule follows it
  global pending_path encoder
  if {$pending_path eq ""} return
  lassign $pending_path kind a b c
  switch $kind {
    path { $encoder newPath [layer $a] $b }
    junction { $encoder newPath [dict get $::junctions $a] $c }
    short { $encoder newPathShort [dict get $::junctions $a] [layer $b] $c }
    vwire { $encoder newPathVirtualWire [dict get $::junctions $a] [layer $b] $c }
  }
  set pending_path {}
}
foreach line $lines {
  set op [lindex $line 0]
  if {$op eq "rule"} {
    lassign $line - ndr_name layer_name
    set ndr [$block findNonDefaultRule $ndr_name]
    if {$ndr eq "NULL"} { error "Splice: no non-default rule $ndr_name" }
    set rule [$ndr getLayerRule [layer $layer_name]]
    lassign $pending_path kind a b c
    switch $kind {
      path { $encoder newPath [layer $a] $b $rule }
      junction { $encoder newPath [dict get $junctions $a] $c $rule }
      default { error "Splice: a rule after $kind in $net_name" }
    }
    set pending_path {}
    continue
  }
  if {$op ne "net"} { flush_path }
  switch $op {
    net {
      set net_name [lindex $line 1]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "Splice: no net $net_name" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      set junctions [dict create]
      incr nets
    }
    path - junction - short - vwire { set pending_path $line }
    point {
      lassign $line - x y old_id
      dict set junctions $old_id [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $line - x y ext old_id
      dict set junctions $old_id [$encoder addPoint $x $y $ext]
    }
    tech_via {
      lassign $line - name old_id
      set via [$tech findVia $name]
      if {$via eq "NULL"} { error "Splice: no tech via $name" }
      dict set junctions $old_id [$encoder addTechVia $via]
    }
    via {
      lassign $line - name old_id
      set via [$block findVia $name]
      if {$via eq "NULL"} { error "Splice: no block via $name (the router made a new one)" }
      dict set junctions $old_id [$encoder addVia $via]
    }
    rect {
      lassign $line - x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
    }
    iterm {
      lassign $line - inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "Splice: no instance $inst_name" }
      $encoder addITerm [$inst findITerm $term_name]
    }
    bterm {
      set bterm [$block findBTerm [lindex $line 1]]
      if {$bterm eq "NULL"} { error "Splice: no port [lindex $line 1]" }
      $encoder addBTerm $bterm
    }
    end { $encoder end }
    default { error "Splice: unknown op in '$line'" }
  }
}
puts "Splice: wires of $nets touched nets written"
write_db $build_dir/eco1_route.odb
write_def $build_dir/eco1_route.def
