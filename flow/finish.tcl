# Fill and the final database

source flow/settings.tcl
read_db $build_dir/eco.odb
set block [ord::get_db_block]

filler_placement $fill_cells

# global_connect skips cells marked do-not-touch (the buffer trees of scan_en
# and test_mode, the clock generator), which would leave their supply pins off
# the VDD and VSS nets: they are opened for it and closed again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

# Every supply pin is on a supply net, or the stage fails
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_pins] <= 10} { puts "finish: [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
    }
  }
}
if {$open_pins} { error "finish: $open_pins supply pins are on no net" }
puts "finish: every supply pin of [llength [$block getInsts]] cells is connected ([llength $held] do-not-touch cells opened for global_connect)"
check_placement -verbose

write_db $build_dir/6_final.odb
# The DEF for the GDS merge is written from this one by scripts/def_path_ends.py
file mkdir $build_dir/orfs/results/asap7/sesia_fcp/base
write_def $build_dir/6_final.router.def
write_verilog $build_dir/6_final.v
