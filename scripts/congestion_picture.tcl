# Global-route congestion picture of a placed database: CONGESTION_DB in,
# CONGESTION_PNG out. Run as:
# QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/congestion_picture.tcl

source flow/settings.tcl
read_db $::env(CONGESTION_DB)
set_routing_layers -signal $routing_layers -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_global_routing_layer_adjustment M2 $routing_adjustment_m2
global_route -congestion_iterations $global_route_iterations -allow_congestion

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.4 $::env(CONGESTION_PNG)
} false
