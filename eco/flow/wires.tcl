# A list of nets' wires written op by op, as the database's wire decoder reads
# them, for splice.tcl. The decoder gives a rectangle's offsets only through
# output arguments, which the Tcl interface lacks, so they are read from the
# wire's raw data: a rectangle is opcode 14 with its first offset, followed by
# three operands (opcode 11), in the order of dbWireEncoder::addRect.
#
# Standalone: openroad wires.tcl with WIRES_LEF_DEF (a DEF read with the
# flow's LEFs), WIRES_NETS (a file of net names) and WIRES_OUT.

set wires_written 0

proc write_wires {block names path} {
  set out [open $path w]
  set decoder [odb::dbWireDecoder]
  set unrouted {}
  set ::wires_written 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "Wires: no net $name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
      continue
    }
    incr ::wires_written
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1F) == 14} {
        if {([$wire getOpcode [expr {$i + 1}]] & 0x1F) != 11 || ([$wire getOpcode [expr {$i + 3}]] & 0x1F) != 11} {
          error "Wires: rectangle of $name at op $i without its three operands"
        }
        lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
    set rect 0
    puts $out [list net $name]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      switch $op {
        0 { puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]" }
        1 { puts $out "junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]" }
        2 { puts $out "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]" }
        3 { puts $out "vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]" }
        4 { puts $out "point [$decoder getPoint] [$decoder getJunctionId]" }
        5 { puts $out "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]" }
        6 { puts $out [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
        7 { puts $out "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]" }
        8 {
          if {$rect >= [llength $rects]} { error "Wires: more rectangles in $name than its raw data holds" }
          puts $out "rect [lindex $rects $rect]"
          incr rect
        }
        9 {
          set iterm [$decoder getITerm]
          puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        10 { puts $out [list bterm [[$decoder getBTerm] getName]] }
        11 {
          set rule [$decoder getRule]
          puts $out [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        }
        12 { puts $out "end"; break }
        default { error "Wires: wire of $name has op $op, which this script does not copy" }
      }
    }
    if {$rect != [llength $rects]} { error "Wires: $name has [llength $rects] rectangles, the decoder gave $rect" }
  }
  close $out
  if {[llength $unrouted]} { error "Wires: nets left without wires: [lrange $unrouted 0 9]" }
}

if {[info exists ::env(WIRES_LEF_DEF)]} {
  source flow/settings.tcl
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $lef_dir/$lef.lef
  }
  foreach master $macro_masters { read_lef $lef_dir/$master.lef }
  read_def $::env(WIRES_LEF_DEF)
  set file [open $::env(WIRES_NETS)]
  set names [split [string trim [read $file]] \n]
  close $file
  write_wires [ord::get_db_block] $names $::env(WIRES_OUT)
  puts "Wires: $wires_written nets written"
}
