# Ports and arcs of one timing view of the block

read_liberty $::env(CHECK_LIBERTY)
set cell [lindex [get_lib_cells */sesia_fcp] 0]
if {$cell eq ""} { error "no cell sesia_fcp in $::env(CHECK_LIBERTY)" }
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set to [[$arc_set to] name]
  set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
  dict lappend arcs $to "[$arc_set role] $from"
  if {$from ne ""} { dict lappend arcs $from "[$arc_set role] $to" }
}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set bit [$members next]
      set name [$bit name]
      puts "PORT $name [sta::liberty_port_direction $bit] [expr {[dict exists $arcs $name] ? [llength [dict get $arcs $name]] : 0}]"
    }
    $members finish
  } else {
    set name [$port name]
    puts "PORT $name [sta::liberty_port_direction $port] [expr {[dict exists $arcs $name] ? [llength [dict get $arcs $name]] : 0}]"
  }
}
$iterator finish
puts "END"
