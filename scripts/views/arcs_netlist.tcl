# Port slacks of the block's netlist against an ideal edge of the reference clock
# at its port, under the model's constraints without derates or uncertainty

source [file dirname [info script]]/block_libraries.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views [file normalize $::env(CHECK_VIEWS)]

read_block_libraries $corner [file normalize $::env(CHECK_LIB_DIR)]
read_block $views $corner
set ::clock_tree_built 1
read_sdc $::env(CHECK_MODEL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
  foreach other [all_clocks] { set_clock_uncertainty 0 -from $clock -to $other }
}

# An output buffered inside the block from another output's net gets slower
# with that port's load, which a timing model cannot show.
foreach port [get_ports * -filter "direction == output"] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      foreach other [get_ports -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        puts "SHARED [get_full_name $port] [get_full_name $other]"
      }
    }
  }
}

source [file dirname [info script]]/port_slacks.tcl
