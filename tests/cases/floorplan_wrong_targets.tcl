# Targets that the placed database does not meet, so the floorplan check must fail on them
set core_aspect 1.0
set die_width 120.0
set bank_channel 24.0
set macro_halo 3.0
set min_open_height 0.60
set top_routing_layer M6
