# Layout picture of the ECO's final database with the patch marked: the cells
# that the patch added (eco1_* and the drain_count registers) are highlighted.
# LAYOUT_DB in, LAYOUT_PNG out; run as
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/flow/picture.tcl

read_db $::env(LAYOUT_DB)
set marked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match {*drain_count*} $name]} { lappend marked $name }
}
if {[llength $marked] == 0} { error "picture: no patch cell in $::env(LAYOUT_DB)" }
puts "picture: [llength $marked] patch cells marked"

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach name $marked { gui::highlight_inst $name 0 }
  save_image -resolution 0.25 $::env(LAYOUT_PNG)
} false
