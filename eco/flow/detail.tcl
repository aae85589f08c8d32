# Detailed routing of the patch on its global routes

source flow/settings.tcl
set report_dir $build_dir/reports
read_db $build_dir/eco1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer

# Pins that an earlier attempt found without an access point (DRT-1231), on
# nets that the patch did not touch: their nets lose their wires as well, so
# that the router connects those pins afresh.
set no_access $build_dir/eco1_no_access.txt
if {[file exists $no_access]} {
  set file [open $no_access]
  foreach pin [split [string trim [read $file]] \n] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "Detail: no instance $inst_name" }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "Detail: wires of [$net getName] destroyed for $pin"
    }
  }
  close $file
}

# Old wires of untouched nets stay, so the router's first passes work only
# where the patch left a net open or a marker.
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1

write_db $build_dir/eco1_route.odb
write_def $build_dir/eco1_route.def
