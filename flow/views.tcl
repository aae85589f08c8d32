# Hand-off views of the final database, one step a session

source flow/settings.tcl
set step $::env(VIEW_STEP)
set database $::env(VIEWS_DB)
set view_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $view_dir $work_dir

# Libraries of one corner
# Only one corner is loaded a session. With several, a timing model takes the
# slow clock-to-output into the fast view, which hides hold misses at the top.
# The sequential libraries are copies without the condition on the clock gates'
# CLK to GCLK arcs, because the timer passes no rising edge through a gate
# whose ENA or SE is held at 1 and would leave its registers untimed.
proc read_libraries {corner} {
  global platform_dir macro_masters work_dir
  suppress_message STA 1212
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $work_dir/lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# Hand-off constraints
# The hand-off SDC of a mode and corner is the project's SDC with every value
# that a Tcl command works out on this layout written out: the common part in
# place of its source command, the port budgets' reference pins that the
# sign-off tool's at_mean_arrival picks at that corner, and the port lists
# that a loop gathers. The pins differ between corners: one file for all three
# (the pin nearest the mean at every corner) read up to 1.1 ps away from the
# project's SDC at SS on run 13's layout. Every command is also run here, in order, so that each
# later figure sees the same constraints as the project's SDC would give.
# Anything left that plain SDC cannot read stops the step.
proc spell_object {object} {
  if {![regexp {_p_(Pin|Port|Instance|Net|Clock)$} $object -> kind]} { return "" }
  set command [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks} $kind]
  return [list $kind $command [get_full_name $object]]
}

proc spell_value {value expand} {
  set words {}
  set group ""
  set names {}
  foreach item $value {
    set spelled [spell_object $item]
    if {$spelled eq ""} {
      if {!$expand} { error "views: a value that is not a list of design objects: $value" }
      lappend words $item
      continue
    }
    lassign $spelled kind command name
    if {$expand} {
      lappend words "\[$command [list $name]\]"
    } else {
      if {$group ne "" && $group ne $command} { error "views: a list of mixed objects: $value" }
      set group $command
      lappend names $name
    }
  }
  if {$expand} { return [join $words " "] }
  if {$group eq ""} { error "views: an empty object list" }
  return "\[$group [list $names]\]"
}

proc handoff_commands {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  set out {}
  set command ""
  foreach line $lines {
    append command $line
    if {![info complete $command]} { append command \n; continue }
    set text $command
    set command ""
    set trimmed [string trim $text]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} { lappend out $text; continue }
    set words [regexp -inline -all {\S+} $trimmed]
    set verb [lindex $words 0]
    if {$verb eq "source"} {
      set target [lindex $words 1]
      if {[string match constraints/*.sdc $target]} {
        lappend out {*}[handoff_commands $target]
      } else {
        uplevel #0 $text
      }
      continue
    }
    if {$verb in {set foreach if proc}} { uplevel #0 $text; continue }
    uplevel #0 $text
    set spelled ""
    set at 0
    foreach {match expand name} [regexp -all -inline -indices {(\{\*\})?\$([A-Za-z_][A-Za-z0-9_]*)} $text] {
      append spelled [string range $text $at [expr {[lindex $match 0] - 1}]]
      set variable [string range $text {*}$name]
      append spelled [spell_value [set ::$variable] [expr {[lindex $expand 0] >= 0}]]
      set at [expr {[lindex $match 1] + 1}]
    }
    append spelled [string range $text $at end]
    lappend out $spelled
  }
  return $out
}

proc write_handoff_sdc {mode corner path} {
  set lines [handoff_commands constraints/sesia_fcp_$mode.sdc]
  set text [join $lines \n]
  # Object names are braced, and a name may hold a '$', so they are set
  # aside before the search.
  regsub -all {\[get_(pins|ports|cells|nets|clocks) \{[^\}]*\}\]} $text {[get_\1 {}]} plain
  foreach pattern {{^\s*[^#\s].*\$} {^\s*source\s} {^\s*[^#\s].*at_mean_arrival} {^\s*foreach\s} {^\s*[^#\s].*/opt/}} {
    if {[regexp -line $pattern $plain found]} { error "views: the hand-off SDC still holds '$found'" }
  }
  set file [open $path w]
  puts $file "# Hand-off constraints of sesia_fcp, mode $mode, for timing at the $corner corner."
  puts $file "# Written by 'make views' (flow/views.tcl, step sdc) from constraints/sesia_fcp_$mode.sdc"
  puts $file "# and constraints/sesia_fcp_common.sdc. Plain SDC: it reads no other file. Each port"
  puts $file "# budget's reference pin is the register that the sign-off tool's at_mean_arrival picks"
  puts $file "# on this layout at $corner: the one nearest its clock's mean arrival there. Use this file"
  puts $file "# with the $corner libraries; each corner has its own."
  puts $file ""
  puts $file $text
  close $file
}

# Cells without a signal pin (fill, taps, decaps) stay out of the netlists.
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
      if {!$signals} { lappend names [$master getName] }
    }
  }
  return $names
}

# The timer writes the supply ports as plain inputs and the cell's area as the
# sum of its cells, without a semicolon. The model gets pg_pins for VDD and
# VSS, and the outline as its area. The output loads that were added to
# the parasitics come off the output pins' capacitance.
proc finish_model {path area loads} {
  set file [open $path]
  set text [read $file]
  close $file
  dict for {port load} $loads {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0 || ![regexp -indices -start $start {capacitance : ([0-9.]+);} $text -> range]} {
      error "views: $path has no capacitance on $port"
    }
    set text [string replace $text {*}$range [format %.4f [expr {[string range $text {*}$range] - $load}]]]
  }
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "views: $path has no nom_voltage" }
  set edits [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
  incr edits [regsub {area : [0-9.]+ *\n} $text "area : $area;\n" text]
  foreach {name type} {VDD primary_power VSS primary_ground} {
    incr edits [regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]
  }
  incr edits [regsub {comment\s*:\s*"";} $text "comment : \"Timing model of sesia_fcp, written by 'make views' (flow/views.tcl, step liberty: write_timing_model)\";" text]
  if {$edits != 5} { error "views: $path is not laid out as expected, $edits of 5 edits made" }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

switch $step {
  abstract {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $work_dir/sesia_fcp.lef
    set file [open $work_dir/sesia_fcp.lef]
    set text [read $file]
    close $file
    set file [open $view_dir/sesia_fcp.lef w]
    puts $file "# Abstract of sesia_fcp, written by 'make views' (flow/views.tcl, step abstract: write_abstract_lef)"
    puts -nonewline $file $text
    close $file
    set physical [physical_masters]
    write_verilog -remove_cells $physical $view_dir/sesia_fcp.v
    write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/sesia_fcp.pg.v
  }

  extract {
    # The platform rules hold one RC corner, so one extraction serves SS, TT and
    # FF. The kit's technology gives the cut layers no resistance; they get the
    # ones that sign-off's extraction sets (read in its parasitics script), and
    # the SPEF then equals sign-off's but for its header date (run 13's layout).
    read_db $database
    foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(VIEW_SPEF)
  }

  liberty {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    read_libraries $corner
    read_db $database

    # Model constraints
    # The mode's SDC is taken up to its port budgets, with the common part's
    # driving cell removed. write_timing_model would count the clock port's
    # driver into every arc, and it sets its own port delays, so a budget that
    # refers to a register's clock pin would only stand in its way.
    set file [open constraints/sesia_fcp_common.sdc]
    set common [join [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}] \n]
    close $file
    set file [open constraints/sesia_fcp_$mode.sdc]
    set text [read $file]
    close $file
    set budgets [string first "\n# Port budgets" $text]
    if {$budgets < 0} { error "views: constraints/sesia_fcp_$mode.sdc has no section Port budgets" }
    set text [string map [list "source constraints/sesia_fcp_common.sdc" $common] [string range $text 0 $budgets]]
    set model_sdc $work_dir/model_$mode.sdc
    set file [open $model_sdc w]
    puts -nonewline $file $text
    close $file
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    # Divided clocks
    # A timing model relates arcs only to clocks defined on its ports, so ports
    # on clk_half and clk_qtr would get none. Their muxes are held on the matched
    # delay instead, and those registers then see clk_core within a few ps of
    # the divider's latency, so each of their arcs counts from the clk_core
    # edge that is also the divided clock's edge. The timer warns that the held
    # select pins disagree with test_mode, which is intended here.
    if {$mode eq "func"} {
      suppress_message STA 1521
      delete_generated_clock [get_clocks {clk_half clk_qtr}]
      foreach mux {u_half_mux u_qtr_mux} {
        set_case_analysis 0 [get_pins u_clock_gen/$mux/u_ao/A2]
        set_case_analysis 1 [get_pins u_clock_gen/$mux/u_ao/B2]
      }
    }

    # Output loads
    # write_timing_model sets the port loads aside and adds the outside load
    # to an output arc through the driver's table alone, which leaves out the
    # delay it causes in the wire between driver and pin. On the egress pins
    # that wire delay is up to 12 ps at FF. We put each output's load on its
    # pin node in a copy of the SPEF instead, and finish_model takes it off
    # the pin's capacitance again.
    set loads {}
    foreach port [get_ports * -filter "direction == output"] {
      dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    }
    set name sesia_fcp_${mode}_[string tolower $corner]
    set spef $work_dir/$name.spef
    set source [open $::env(VIEW_SPEF)]
    set target [open $spef w]
    set loaded {}
    set port ""
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
        set unit_ff [expr {$scale * [dict get {FF 1 PF 1e3} [string toupper $unit]]}]
      } elseif {[regexp {^\*P\s+(\S+)} $line -> pin] && [dict exists $loads $pin]} {
        set port $pin
      } elseif {$line eq "*CAP"} {
        set count 0
      } elseif {$port ne "" && $line in {*RES *END}} {
        puts $target "[incr count] $port [expr {[dict get $loads $port] / $unit_ff}]"
        lappend loaded $port
        set port ""
      } elseif {$port ne ""} {
        incr count
      }
      puts $target $line
    }
    close $source
    close $target
    if {[llength $loaded] != [dict size $loads]} {
      error "views: [llength $loaded] of [dict size $loads] outputs found in $::env(VIEW_SPEF)"
    }
    read_spef $spef

    write_timing_model -library_name $name -cell_name sesia_fcp $view_dir/$name.lib
    file delete $spef
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    finish_model $view_dir/$name.lib [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]] $loads
  }

  sdc {
    # One corner a session, as the sign-off tool times each corner, so that
    # each corner's reference pins are the ones the project's SDC gives there.
    set corner $::env(VIEW_CORNER)
    read_libraries $corner
    read_db $database
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    write_handoff_sdc $::env(VIEW_MODE) $corner $::env(VIEW_SDC)
  }

  default {
    error "views: unknown step $step"
  }
}
