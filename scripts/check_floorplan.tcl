# Floorplan and scan targets on the placed database

source flow/settings.tcl

# A case file may replace targets, to show the check failing on them
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# Outline
# The outline is frozen with the RTL.
if {![near [microns [$die dx]] $die_width 0.001] || ![near [microns [$die dy]] $die_height 0.001]} {
  fail [format "die is %.2f x %.2f um, the frozen outline is %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
}
if {![near [expr {$core_height / $core_width}] $core_aspect 0.005]} {
  fail [format "core is %.2f x %.2f um, not %.1f:1" $core_width $core_height $core_aspect]
}
if {![near [expr {double([$die dy]) / [$die dx]}] $core_aspect 0.005]} {
  fail [format "die is %.2f x %.2f um, not %.1f:1" [microns [$die dx]] [microns [$die dy]] $core_aspect]
}

# Utilization
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL"} {
  fail "the database does not record the synthesized cell area of its floorplan"
} else {
  set start [expr {([$synth_area getValue] + $macro_area) / $core_area}]
  if {![near $start $target_utilization 0.01]} {
    fail [format "starting utilization %.1f%%, target %.1f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {$placed > $max_placed_utilization} {
  fail [format "placed utilization %.1f%% is over %.1f%%" [expr {100 * $placed}] [expr {100 * $max_placed_utilization}]]
}

# Macro counts
foreach {master count} [list $bank_master 4 $check_master 1 $tag_master 1 $calendar_master 2] {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  if {$found != $count} { fail "$found instances of $master, expected $count" }
}
foreach master [dict keys $macros] {
  if {$master ni $macro_masters} { fail "unexpected macro master $master" }
}

proc sorted {instances} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

# Macro places and orientation
# Banks in one row on the south edge of the core: bank 0 and bank 1 face the
# west channel, bank 2 and bank 3 the east one. The calendars and the
# check-bit and tag macros stand in facing pairs on the north edge. A macro
# whose pins face east is MY (or R180), one whose pins face west R0 (or MX).
proc pins_face {inst} {
  switch [$inst getOrient] {
    MY - R180 { return east }
    R0 - MX { return west }
    default { return other }
  }
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

if {$failures == 0} {
  lassign [sorted [dict get $macros $bank_master]] bank0 bank1 bank2 bank3
  set check [dict get $macros $check_master]
  set tag [dict get $macros $tag_master]
  lassign [sorted [dict get $macros $calendar_master]] calendar_a calendar_b
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_bottom [microns [$core yMin]]
  set core_top [microns [$core yMax]]

  foreach {west east edge_name edge minimum} [list \
      $bank0 $bank1 south $core_bottom $bank_channel \
      $bank2 $bank3 south $core_bottom $bank_channel \
      $calendar_a $calendar_b north $core_top $calendar_channel \
      $check $tag north $core_top $small_channel] {
    if {[pins_face $west] ne "east"} { fail "[plain_name $west] is [$west getOrient], its pins must face east toward its pair" }
    if {[pins_face $east] ne "west"} { fail "[plain_name $east] is [$east getOrient], its pins must face west toward its pair" }
    lassign [box_um $west] wx1 wy1 wx2 wy2
    lassign [box_um $east] ex1 ey1 ex2 ey2
    set channel [expr {$ex1 - $wx2}]
    if {$channel < $minimum - 0.06} {
      fail [format "channel between %s and %s is %.2f um, at least %.1f um" [plain_name $west] [plain_name $east] $channel $minimum]
    }
    foreach inst [list $west $east] y1 [list $wy1 $ey1] y2 [list $wy2 $ey2] {
      set at [expr {$edge_name eq "south" ? $y1 : $y2}]
      if {![near $at $edge 0.05]} { fail [format "%s is not on the %s edge of the core (%.2f um)" [plain_name $inst] $edge_name $at] }
    }
  }

  # No two macros abut: at least one halo between the outlines
  set all [concat {*}[dict values $macros]]
  foreach first $all {
    foreach second $all {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      lassign [box_um $first] ax1 ay1 ax2 ay2
      lassign [box_um $second] bx1 by1 bx2 by2
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      if {max($gap_x, $gap_y) < $macro_halo - 0.001} {
        fail [format "%s and %s are %.2f um apart, less than a halo" [plain_name $first] [plain_name $second] [expr {max($gap_x, $gap_y)}]]
      }
    }
  }

  # Open height: the share of the core height in which a horizontal wire on
  # M2 or M4 can cross the whole width without meeting a macro or its halo
  set blocked {}
  foreach inst $all {
    lassign [box_um $inst] x1 y1 x2 y2
    lappend blocked [list [expr {max($core_bottom, $y1 - $macro_halo)}] [expr {min($core_top, $y2 + $macro_halo)}]]
  }
  set covered 0.0
  set reach $core_bottom
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$high <= $reach} continue
    set covered [expr {$covered + $high - max($low, $reach)}]
    set reach $high
  }
  set open_share [expr {1.0 - $covered / $core_height}]
  puts [format "open height for horizontal wires across the core: %.1f%%" [expr {100 * $open_share}]]
  if {$open_share < $min_open_height} {
    fail [format "horizontal wires cross the whole core in only %.1f%% of its height, at least %.1f%%" [expr {100 * $open_share}] [expr {100 * $min_open_height}]]
  }

  # Halos
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach macro [concat {*}[dict values $macros]] {
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[plain_name $macro] is not fixed" }
    set box [$macro getHalo]
    if {$box eq "NULL" || [$box xMin] != $halo || [$box yMin] != $halo || [$box xMax] != $halo || [$box yMax] != $halo} {
      fail "[plain_name $macro] has no halo of $macro_halo um"
    }
    set outline [$macro getBBox]
    lappend keepouts [list [plain_name $macro] [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
      [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]
  }
  set crossing [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        dict incr crossing $name
      }
    }
  }
  dict for {name rows} $crossing {
    fail "$rows rows enter the halo of $name"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr intruders
      }
    }
  }
  if {$intruders} { fail "$intruders cells lie in macro halos" }
}

# Pin sides and layers
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [plain_name $bterm]
  set base [regsub {\[[0-9]+\]$} $name ""]
  set expected ""
  foreach {side patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} { set expected $side }
    }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "pin $name is above $top_routing_layer" }
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {[$box yMax] == [$die yMax]} { lappend sides north }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
    }
  }
  if {$expected eq ""} {
    fail "pin $name belongs to no edge in the settings"
  } elseif {$expected ni $sides} {
    fail "pin $name is on [expr {[llength $sides] ? [join [lsort -unique $sides] /] : "no edge"}], expected $expected"
  }
}

# Routing layers
# The limit is the specification's top layer, read from its limits file.
set limits [open signoff/sesia_fcp.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limit_text -> limit_layer]} {
  fail "no routing top_layer in the limits file"
} elseif {$limit_layer ne $top_routing_layer} {
  fail "the flow routes up to $top_routing_layer, the limit is $limit_layer"
}
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the database allows signal routing up to level [$block getMaxRoutingLayer], not $top_routing_layer"
}
# Routed wires: the database's signal routes are written as DEF and each
# route statement's layer and via names are read back (the Tcl interface has
# no shape iterator for a wire).
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed_nets }
}
if {$routed_nets} {
  set upper_layers {}
  set upper_vias {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend upper_layers [$layer getName] }
  }
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend upper_vias [$via getName]; break }
    }
  }
  set def_file [file join [file dirname $database] check_floorplan_routes.def]
  write_def $def_file
  set in [open $def_file]
  set in_nets 0
  set net_name ""
  set above {}
  set route_lines 0
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} { set in_nets 0; continue }
    if {!$in_nets} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net_name $name }
    if {[regexp {(ROUTED|NEW)\s+(\S+)} $line -> keyword layer]} {
      incr route_lines
      if {$layer in $upper_layers} { dict set above $net_name 1 }
    }
    foreach word [regexp -all -inline {\S+} $line] {
      if {$word in $upper_vias} { dict set above $net_name 1 }
    }
  }
  close $in
  file delete $def_file
  if {!$route_lines} { fail "the database has $routed_nets routed nets, but its DEF has no route statement" }
  if {[dict size $above]} {
    fail "[dict size $above] nets are routed above $top_routing_layer, for example [lindex [dict keys $above] 0]"
  } else {
    puts "routes: $route_lines route statements of $routed_nets routed nets read, none above $top_routing_layer"
  }
}

# Scan flop swap
set twins [dict create {*}$scan_twins]
set scan_masters [dict values $twins]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops 0
set scan_flops 0
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} { incr plain_flops }
  if {$master ni $scan_masters} continue
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    fail "scan enable of [plain_name $inst] is open"
  } else {
    dict set enable_nets $net 1
  }
}
if {$plain_flops} { fail "$plain_flops flops with a scan twin were not swapped" }
if {!$scan_flops} { fail "no scan flops" }

# Every scan enable net must trace back to the scan_en port through buffers.
foreach net [dict keys $enable_nets] {
  set trace $net
  for {set depth 0} {$depth < 20 && $trace ne $scan_enable} {incr depth} {
    set driver ""
    foreach iterm [$trace getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set trace [[$driver findITerm A] getNet]
  }
  if {$trace ne $scan_enable} { fail "scan enable net [plain_name $net] is not driven from scan_en" }
}

puts [format "utilization %.1f%% placed, core %.2f x %.2f um, %d scan flops" [expr {100 * $placed}] $core_width $core_height $scan_flops]
if {$failures} {
  puts "Floorplan check: $failures failures in $database"
  exit 1
}
puts "Floorplan check passed: $database"
