# Pins and obstructions of the block's abstract, read over the kit's technology LEF

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster sesia_fcp]
if {$master eq "NULL"} { error "no macro sesia_fcp in $::env(CHECK_LEF)" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "SIZE [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
puts "CLASS [$master getType]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts [format "PIN %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
set layers {}
foreach box [$master getObstructions] { dict incr layers [[$box getTechLayer] getName] }
dict for {layer count} $layers { puts "OBS $layer $count" }
puts "END"
