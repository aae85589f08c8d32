# Rule check of the spliced database (the router's own checker, as sign-off
# runs it), whose markers netlist.py markers reads

source flow/settings.tcl
read_db $build_dir/eco1_route.odb
drt::check_drc -output_file $build_dir/reports/eco1_check_drc.rpt -marker_name eco1
puts "check_drc: [[[ord::get_db_block] findMarkerCategory eco1] getMarkerCount] markers"
