# Functional patch of release 1.1's final database

source flow/settings.tcl
read_db $::env(ECO_START_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports

# The database escapes the hierarchy separator and brackets in instance names
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "Patch: no instance $name" }
  return $inst
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# The scan enable trees and some clock nets are held: they are opened for
# the new connection and held again.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
  touch $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    if {$held} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $old setDoNotTouch 1 }
  }
  join_net $iterm $net
}

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    if {[llength [$net getITerms]] > 1} { return 0 }
  }
  return [expr {$outputs > 0}]
}

# Start state
# Cells that drive nothing in the start database are left alone by the sweep,
# and every placed cell's location is kept to check that none moves.
set dead_before [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} { dict set dead_before [$inst getName] 1 }
  dict set start_location [$inst getName] [$inst getLocation]
}
puts "Patch: [dict size $dead_before] cells drive nothing at the start"

# Plan
set plan_cells {}
set plan_registers {}
set plan_rewires {}
set file [open $build_dir/eco1_plan.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    cell { lappend plan_cells [lrange $line 1 end] }
    register { lappend plan_registers [lrange $line 1 end] }
    rewire { lappend plan_rewires [lrange $line 1 end] }
    default { error "Patch: unparsed plan line: $line" }
  }
}
close $file

# References to nets
# An input port's loads hang on its port buffer, so a new load joins them
# there. Constants get a tie cell of their own beside their load.
set new_nets [dict create]
set new_insts {}
proc new_net {name} {
  global new_nets block
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $name]
    dict set new_nets $name $net
    touch $net
  }
  return [dict get $new_nets $name]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "Patch: no port $name" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set ties 0
proc reference_net {reference} {
  global db block ties new_insts
  lassign $reference kind first second
  switch $kind {
    net { return [new_net $first] }
    register { return [new_net "eco1_[regsub -all {[^A-Za-z0-9]+} $first _]"] }
    port { return [port_net $first] }
    pin {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL"} { error "Patch: no pin $second on $first" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco1_net_[regsub -all {[^A-Za-z0-9]+} $first _]_$second"]
        join_net $iterm $net
      }
      return $net
    }
    const {
      set master [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco1_tie_$ties"]
      lappend new_insts $tie
      set net [new_net "eco1_tie_net_$ties"]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
      incr ties
      return $net
    }
  }
  error "Patch: unknown reference $reference"
}

# Cells of the new cones
foreach cell $plan_cells {
  set name [lindex $cell 0]
  set master [$db findMaster [lindex $cell 1]]
  if {$master eq "NULL"} { error "Patch: no master [lindex $cell 1]" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin reference} [lrange $cell 2 end] {
    join_net [$inst findITerm $pin] [reference_net $reference]
  }
}

# New registers, as scan flops like the flow's
set twins [dict create {*}$scan_twins]
set added_registers {}
foreach register $plan_registers {
  lassign $register name base master pin reference
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [db_name $name]]
  lappend new_insts $inst
  lappend added_registers $inst
  join_net [$inst findITerm D] [reference_net $reference]
  join_net [$inst findITerm QN] [reference_net [list register $base]]
}

# Differing registers take their new next state on D; scan input, clock and
# output stay as they are.
set rewired 0
foreach rewire $plan_rewires {
  lassign $rewire name pin reference
  attach [[find_inst $name] findITerm D] [reference_net $reference]
  incr rewired
}
puts "Patch: [llength $plan_cells] cells added, [llength $added_registers] registers added, $rewired registers rewired, $ties ties"

# Sweep
# Cells whose outputs drive nothing go, until none is left. Registers, clock
# gates, latches, macros, held cells and cells without outputs stay.
set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $dead_before $name] || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram|TAP|FILL|DECAP)} $master]} continue
    if {![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      touch [$iterm getNet]
    }
    lappend swept [list $name $master]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
set removed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
set empty_nets [llength $removed_nets]
puts "Patch: [llength $swept] cells swept, $empty_nets empty nets removed"

# Targets
# Each new cell starts at the mean location of the cells it connects to,
# clock, scan enable and nets of more than 40 pins aside, refined a few times
# as the new cells settle.
set core [$block getCoreArea]
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend result [$other getInst] }
    }
  }
  return $result
}
set is_new [dict create]
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
set target [dict create]
foreach inst $new_insts { dict set target [$inst getName] {} }
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $is_new $other_name]} {
        set location [dict get $target $other_name]
        if {$location eq ""} continue
      } else {
        set location [$other getLocation]
      }
      set sum_x [expr {$sum_x + [lindex $location 0]}]
      set sum_y [expr {$sum_y + [lindex $location 1]}]
      incr count
    }
    if {$count} {
      dict set target [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_insts {
  set location [dict get $target [$inst getName]]
  if {$location eq ""} { set location [list [$core xMin] [$core yMin]] }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Clock and scan of the new registers
# They share the clock leaf and the scan enable net of the nearest egress
# register, and follow it on its chain, so that their shift paths see no
# skew. The chain's successor (a scan input, a lockup latch or the scan_out
# buffer) moves behind the last of them.
if {[llength $added_registers]} {
  set sum_x 0
  set sum_y 0
  foreach inst $added_registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $added_registers]}]
  set center_y [expr {$sum_y / [llength $added_registers]}]
  set anchor NULL
  set best 1e18
  foreach inst [$block getInsts] {
    if {![string match {u_egress\\/*} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $added_registers $inst] >= 0} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $best} { set best $distance ; set anchor $inst }
  }
  set clock_net [[$anchor findITerm CLK] getNet]
  set enable_net [[$anchor findITerm SE] getNet]
  set anchor_output [[$anchor findITerm QN] getNet]
  set successor NULL
  foreach iterm [$anchor_output getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} { set successor $iterm }
    if {[string match BUF* $master] && $pin eq "A"} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] && [string match scan_out* [[lindex [$out getBTerms] 0] getName]]} {
        set successor $iterm
      }
    }
  }
  if {$successor eq "NULL"} { error "Patch: no scan successor of [$anchor getName]" }
  set previous $anchor_output
  foreach inst $added_registers {
    join_net [$inst findITerm CLK] $clock_net
    join_net [$inst findITerm SE] $enable_net
    join_net [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }
  attach $successor $previous
  set scan_anchor [$anchor getName]
  puts "Patch: new registers on [$clock_net getName], after $scan_anchor on its chain"
}

global_connect

# Placement
# Every start cell is locked, and all fill is taken out, so that the new cells
# find the free sites near their targets. Fill that overlaps no new cell is
# put back exactly where it was.
set fill {}
set held_status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $is_new $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    lappend fill [list $name $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set held_status $name $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Repair of the patch
# The patched synthesis leaves its nets unbuffered (the drain's end drives
# 117 registers), so the patch gets the flow's repair of slew, capacitance and
# fanout (repair_design), at SS on placement parasitics. Every net that the
# patch did not touch is held, so only touched and new nets are buffered.
# Start cells cannot be held the same way, since a buffer on a touched net
# must rewire their pins, so a start cell that the repair resized gets its
# master back (placement keeps it where it stands), and the stage fails if a
# start cell is gone. Setup on the patch is mended after routing, by the
# flow's flavour swaps on extracted parasitics. The new buffers take the
# patch's names (eco1_buf_N on eco1_buf_net_N).
read_one_corner WC
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $repair_max_fanout [current_design]
set_dont_use $dont_use_cells
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set before_repair [dict create]
foreach inst [$block getInsts] { dict set before_repair [$inst getName] [[$inst getMaster] getName] }
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins eco1_*/*] -format full_clock_expanded > $report_dir/eco1_repair_before.rpt
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach net $held_nets { $net setDoNotTouch 0 }
set restored 0
dict for {name master} $before_repair {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "Patch: repair removed $name" }
  if {[dict exists $is_new $name]} continue
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr restored
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} continue
  $inst rename eco1_buf_$buffers
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    [$output getNet] rename eco1_buf_net_$buffers
  }
  incr buffers
  lappend new_insts $inst
  dict set is_new [$inst getName] 1
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    touch [$iterm getNet]
  }
}
puts "Patch: repair added $buffers buffers, $restored start cells given their masters back"
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins eco1_*/*] -format full_clock_expanded > $report_dir/eco1_repair_after.rpt
set repair_summary [format "patch repair at SS on placement parasitics: %d buffers, %d start cells restored, worst setup through the patch %.1f ps" \
  $buffers $restored [get_property [lindex [find_timing_paths -path_delay max -through [get_pins eco1_*/*]] 0] slack]]
puts "Patch: $repair_summary"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_status $name]} { $inst setPlacementStatus PLACED }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $is_new $name]} continue
  if {[$inst getLocation] ne [dict get $start_location $name]} {
    puts "Patch: [$inst getName] moved"
    incr moved
  }
}
if {$moved} { error "Patch: $moved start cells moved" }

# New cells by row, for the overlap test
set occupied [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced {}
set masters [dict create]
foreach item $fill {
  lassign $item name master x y orient status
  if {![dict exists $masters $master]} { dict set masters $master [$db findMaster $master] }
  set width [[dict get $masters $master] getWidth]
  set overlap 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set overlap 1 ; break }
    }
  }
  if {$overlap} {
    lappend displaced [list $name $master $x $y]
    continue
  }
  set inst [odb::dbInst_create $block [dict get $masters $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
check_placement -verbose
puts "Patch: [llength $displaced] fill cells displaced of [llength $fill]"

# Scan chains after the patch, walked back from each scan_out port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set chain_report [open $report_dir/scan_chains.rpt w]
set chain_of_anchor ""
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set members {}
  set lockups 0
  for {set step 0} {$step < 100000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      incr lockups
      set net [[$inst findITerm D] getNet]
    } elseif {[string match scan_in_buffer* [$inst getName]]} {
      break
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  set names [lmap inst $members { $inst getName }]
  if {[info exists scan_anchor] && [lsearch -exact $names $scan_anchor] >= 0} { set chain_of_anchor $chain }
  set length [llength $members]
  puts $chain_report "chain $chain length $length lockups $lockups inverting [expr {$length % 2}] first [string map {\\ ""} [lindex $names 0]] last [string map {\\ ""} [lindex $names end]]"
}
close $chain_report

# Reports
set report [open $report_dir/eco1_patch.rpt w]
puts $report "cells added [llength $new_insts] (registers [llength $added_registers], ties $ties)"
puts $report "cells removed [llength $swept]"
puts $report "fill removed [llength $displaced]"
puts $report "registers rewired $rewired"
puts $report "nets touched [dict size $touched]"
puts $report $repair_summary
if {[info exists scan_anchor]} {
  puts $report "scan: [llength $added_registers] registers after [string map {\\ ""} $scan_anchor] on chain $chain_of_anchor, clock [$clock_net getName]"
}
set added_masters [dict create]
foreach inst $new_insts { dict incr added_masters [[$inst getMaster] getName] }
puts $report "\nadded by master"
dict for {master count} $added_masters { puts $report "  $master $count" }
set removed_masters [dict create]
foreach item $swept { dict incr removed_masters [lindex $item 1] }
puts $report "\nremoved by master"
dict for {master count} $removed_masters { puts $report "  $master $count" }
close $report

set file [open $build_dir/eco1_added.txt w]
foreach inst $new_insts { puts $file "[$inst getName] [[$inst getMaster] getName]" }
close $file
set file [open $build_dir/eco1_removed.txt w]
foreach item $swept { puts $file [join $item] }
close $file
set file [open $build_dir/eco1_fill_removed.txt w]
foreach item $displaced { puts $file [join $item] }
close $file
set file [open $build_dir/eco1_removed_nets.txt w]
puts $file [join $removed_nets \n]
close $file
set file [open $build_dir/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file

write_db $build_dir/eco1_patch.odb
write_verilog $build_dir/eco1_patch.v
