# Pin order of the final database, as a CSV file and a reStructuredText table

set database [expr {[info exists ::env(PIN_ORDER_DB)] ? $::env(PIN_ORDER_DB) : "build/flow/6_final.odb"}]
set csv_file $::env(PIN_ORDER_CSV)
set rst_file $::env(PIN_ORDER_RST)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# A case file may damage the database in memory, to show the check failing
if {[info exists ::env(PIN_ORDER_CASE)]} {
  source $::env(PIN_ORDER_CASE)
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Interfaces by port name, in the order of the table
set interfaces {
  "Ingress link"       {noc_valid noc_ready noc_sop noc_eop noc_circuit noc_bytes noc_data}
  "Credit return"      {noc_credit_valid noc_credit_clear noc_credit_circuit noc_credit_count}
  "Clocks and sync"    {spine_sync clk_core scan_clk}
  "Egress to the MAC"  {mac_valid mac_sop mac_eop mac_error mac_circuit mac_bytes mac_flit}
  "AXI4-Lite"          {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
                        axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
                        axi_rvalid axi_rready axi_rdata axi_rresp}
  "Time base"          {time_valid time_count}
  "Resets and test"    {core_rst_n half_rst_n qtr_rst_n test_mode scan_en scan_in scan_out}
}

# The MAC's west edge carries these signals from north to south, each bus
# with bit 0 first, so the block's east edge must show the same sequence.
set mac_order {mac_valid mac_sop mac_eop mac_error mac_circuit mac_bytes mac_flit}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc port_base {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name ""]
}

# Signal pins by edge
# Order runs north to south on the west and east edges and west to east on
# the north and south edges. The offset is the pin centre's y (west, east) or
# x (north, south) from the die's south-west corner.
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend supplies [list $name [[$box getTechLayer] getName] $box [$box xMin]] }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes, expected 1"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} { set edge west
  } elseif {[$box xMax] >= [$die xMax]} { set edge east
  } elseif {[$box yMax] >= [$die yMax]} { set edge north
  } elseif {[$box yMin] <= [$die yMin]} { set edge south
  } else {
    fail "$name is not on the die edge"
    continue
  }
  set offset [expr {$edge in {west east} ? $y : $x}]
  set key [expr {$edge in {west east} ? -$y : $x}]
  lassign [port_base $name] base bit
  lappend pins [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $key $offset $base $bit]
}

set ordered {}
foreach edge {west east north south} {
  set on_edge [lsort -integer -index 4 [lsearch -exact -all -inline -index 2 $pins $edge]]
  set index 1
  foreach pin $on_edge {
    lappend ordered [linsert $pin 5 $index]
    incr index
  }
}
# fields: name direction edge layer key order offset base bit

# A database without a power grid gives no supply pins to list
if {![llength $supplies]} {
  fail "no VDD or VSS pin shapes in the database, which must come from the power grid stage or later"
}

# CSV for the hand-off
set file [open $csv_file w]
puts $file "pin,direction,edge,layer,order,offset_um"
foreach pin $ordered {
  lassign $pin name direction edge layer key order offset
  puts $file "$name,$direction,$edge,$layer,$order,[microns $offset]"
}
foreach supply $supplies {
  lassign $supply name layer box
  puts $file "$name,inout,strap,$layer,,[microns [expr {([$box xMin] + [$box xMax]) / 2}]]"
}
close $file

# East edge against the MAC
set east [lsearch -exact -all -inline -index 2 $ordered east]
set expected {}
foreach base $mac_order {
  set bits [lmap pin [lsearch -exact -all -inline -index 7 $ordered $base] { lindex $pin 8 }]
  if {![llength $bits]} { fail "east: no port $base"; continue }
  if {$bits eq {{}}} { lappend expected $base } else { foreach bit [lsort -integer $bits] { lappend expected "$base\[$bit\]" } }
}
set seen [lmap pin $east { lindex $pin 0 }]
if {$seen ne $expected} {
  set at 0
  while {[lindex $seen $at] eq [lindex $expected $at]} { incr at }
  fail "east: pin [expr {$at + 1}] from the north is [lindex $seen $at], the MAC expects [lindex $expected $at]"
} else {
  puts "east: [llength $seen] pins in the MAC's order, mac_flit\[0\] northmost at [microns [lindex [lsearch -exact -inline -index 0 $east {mac_flit[0]}] 6]] um"
}
foreach pin $ordered {
  if {[string match mac_* [lindex $pin 0]] && [lindex $pin 2] ne "east"} { fail "east: [lindex $pin 0] is on the [lindex $pin 2] edge" }
}

# Ranges
# Consecutive pins of one port whose bits step by one form a range. Steps
# come from the 48 nm track snap, so a range lists its spread of steps.
proc range_rows {members} {
  global ordered
  set rows {}
  set run {}
  foreach pin [lsort -index 2 [lsort -integer -index 5 $members]] {
    set last [lindex $run end]
    if {[llength $run] && [lindex $pin 7] eq [lindex $last 7] && [lindex $pin 8] ne ""
        && [lindex $pin 2] eq [lindex $last 2] && [lindex $pin 5] == [lindex $last 5] + 1
        && abs([lindex $pin 8] - [lindex $last 8]) == 1
        && ([llength $run] == 1 || [lindex $pin 8] - [lindex $last 8] == [lindex $last 8] - [lindex $run end-1 8])} {
      lappend run $pin
    } else {
      if {[llength $run]} { lappend rows $run }
      set run [list $pin]
    }
  }
  if {[llength $run]} { lappend rows $run }
  return $rows
}

proc pitch_text {run} {
  if {[llength $run] < 2} { return "" }
  set steps {}
  for {set i 1} {$i < [llength $run]} {incr i} {
    lappend steps [expr {abs([lindex $run $i 6] - [lindex $run $i-1 6])}]
  }
  set low [tcl::mathfunc::min {*}$steps]
  set high [tcl::mathfunc::max {*}$steps]
  set mean [expr {abs([lindex $run end 6] - [lindex $run 0 6]) / double([llength $run] - 1)}]
  if {$low == $high} { return [microns $low] }
  return "[microns $mean] ([microns $low] to [microns $high])"
}

proc pins_text {run} {
  set first [lindex $run 0]
  if {[llength $run] == 1} { return "``[lindex $first 0]``" }
  return "``[lindex $first 7]\[[lindex $first 8]\]`` to ``[lindex $run end 7]\[[lindex $run end 8]\]``"
}

set file [open $rst_file w]
puts $file ".. Generated by scripts/pin_order.tcl (make pin-order) from [file tail $database]. Do not edit."
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file "   :widths: 16 28 8 7 8 11 11 11"
puts $file ""
puts $file "   * - Interface"
puts $file "     - Pins"
puts $file "     - Edge"
puts $file "     - Layer"
puts $file "     - Order"
puts $file "     - First (um)"
puts $file "     - Last (um)"
puts $file "     - Pitch (um)"
set listed {}
foreach {interface names} $interfaces {
  set members {}
  foreach pin $ordered {
    if {[lindex $pin 7] in $names} { lappend members $pin }
  }
  lappend listed {*}[lmap pin $members { lindex $pin 0 }]
  foreach run [range_rows $members] {
    set first [lindex $run 0]
    set last [lindex $run end]
    set order [expr {[llength $run] == 1 ? [lindex $first 5] : "[lindex $first 5] to [lindex $last 5]"}]
    puts $file "   * - $interface"
    puts $file "     - [pins_text $run]"
    puts $file "     - [lindex $first 2]"
    puts $file "     - [lindex $first 3]"
    puts $file "     - $order"
    puts $file "     - [microns [lindex $first 6]]"
    puts $file "     - [if {[llength $run] > 1} { microns [lindex $last 6] }]"
    puts $file "     - [pitch_text $run]"
    set interface ""
  }
}
foreach pin $ordered {
  if {[lindex $pin 0] ni $listed} { fail "[lindex $pin 0] belongs to no interface of the table" }
}

# Supply straps
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file "   :widths: 16 12 24 24 24"
puts $file ""
puts $file "   * - Supply"
puts $file "     - Layer"
puts $file "     - Centre x (um)"
puts $file "     - Width (um)"
puts $file "     - y from, to (um)"
foreach supply [lsort -index 0 [lsort -integer -index 3 $supplies]] {
  lassign $supply name layer box
  puts $file "   * - ``$name``"
  puts $file "     - $layer"
  puts $file "     - [microns [expr {([$box xMin] + [$box xMax]) / 2}]]"
  puts $file "     - [microns [expr {[$box xMax] - [$box xMin]}]]"
  puts $file "     - [microns [$box yMin]], [microns [$box yMax]]"
}
close $file

puts "pin_order: [llength $ordered] signal pins, [llength $supplies] supply shapes, $failures failures"
exit [expr {$failures ? 1 : 0}]
