# Macro targets that the placed database does not meet, with the outline right,
# so that the macro part of the floorplan check runs and must fail
set bank_channel 24.0
set calendar_channel 9.0
set macro_halo 3.0
set min_open_height 0.60
