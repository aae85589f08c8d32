# Swaps the pins of mac_flit[7] and mac_flit[8] in memory, so the east edge
# no longer runs in the MAC's bit order

set first [lindex [[$block findBTerm {mac_flit[7]}] getBPins] 0]
set second [lindex [[$block findBTerm {mac_flit[8]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set first [odb::dbBPin_create [$block findBTerm {mac_flit[7]}]]
set second [odb::dbBPin_create [$block findBTerm {mac_flit[8]}]]
odb::dbBox_create $first {*}$second_shape
odb::dbBox_create $second {*}$first_shape
