# Kit libraries of one corner for the block's netlist, with the sequential
# libraries that the views were written with

proc read_block_libraries {corner lib_dir} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_msg 1212
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_liberty $kit/$master.lib
  }
}

proc read_block {views corner} {
  read_verilog $views/sesia_fcp.v
  link_design sesia_fcp
  read_spef $views/sesia_fcp_[string tolower $corner].spef

  # Unused inputs, macro outputs and the tree's dummy loads drive no pin, so
  # only a driver with loads counts as missing parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers 0
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr drivers
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
  }
  puts "PARASITICS $drivers unannotated drivers, [llength $loaded] of them with loads: [lrange $loaded 0 9]"
}
