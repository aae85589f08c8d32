# Stock ORFS synthesis, then the RTL's names on memory flip-flops

source $::env(SCRIPTS_DIR)/synth.tcl

# Yosys widens a memory whose write ports cover neighbouring words (a loop over
# an unpacked array), so its flip-flops come out named by row and row bit:
# u_backlog/pending[0][33] holds word 3, bit 6. We rename them as word and word
# bit, as the RTL has them, because the sign-off's rtl check pairs registers by
# name. The logic is not touched.
design -save netlist

# Word widths in the RTL
design -reset
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -top $::env(DESIGN_NAME)
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
flatten
memory_collect
set word_width [dict create]
foreach path [tee -q -s result.string select -list t:\$mem_v2] {
  set module [string range $path 0 [expr { [string first "/" $path] - 1 }]]
  set cell [string range $path [expr { [string first "/" $path] + 1 }] end]
  set memory [string range [rtlil::get_param -string $module $cell MEMID] 1 end]
  dict set word_width $memory [rtlil::get_param -uint $module $cell WIDTH]
}

# Row widths after widening, from the memory dump of synth.tcl
design -reset
read_json $::env(RESULTS_DIR)/mem.json
set row_width [dict create]
foreach path [tee -q -s result.string select -list t:\$mem_v2] {
  set module [string range $path 0 [expr { [string first "/" $path] - 1 }]]
  set cell [string range $path [expr { [string first "/" $path] + 1 }] end]
  set memory [string range [rtlil::get_param -string $module $cell MEMID] 1 end]
  dict set row_width $memory [rtlil::get_param -uint $module $cell WIDTH]
}

# Rename
# Every cell goes through a temporary name first, since a new name can be the
# old name of another flip-flop of the same memory.
design -load netlist
yosys cd $::env(DESIGN_NAME)
set renames {}
foreach path [tee -q -s result.string select -list t:*DFF*] {
  set cell [string range $path [expr { [string length $::env(DESIGN_NAME)] + 1 }] end]
  if { ![regexp {^(.*)\[([0-9]+)\]\[([0-9]+)\](\$.*)?$} $cell -> memory row bit suffix] } {
    continue
  }
  if { ![dict exists $row_width $memory] || ![dict exists $word_width $memory] } {
    continue
  }
  set width [dict get $word_width $memory]
  set words [expr { [dict get $row_width $memory] / $width }]
  if { $words < 2 } {
    continue
  }
  set word [expr { $row * $words + $bit / $width }]
  lappend renames $cell "$memory\[$word\]\[[expr { $bit % $width }]\]$suffix"
}
set index 0
foreach {old new} $renames {
  yosys rename $old "\$memory_name\$[incr index]"
}
set index 0
foreach {old new} $renames {
  yosys rename "\$memory_name\$[incr index]" $new
}
yosys cd ..
puts "Renamed [expr { [llength $renames] / 2 }] memory flip-flops to RTL words"

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
