# Pins of the hand-off database, one line a shape

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "SIZE [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts [format "PIN %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
puts "END"
