# Floorplan: core outline, macros, pins and taps

source flow/settings.tcl
read_db $synth_odb

# Cell libraries
# Every flavour's LEF goes into the database, whatever synthesis mapped to, so
# that repair can swap flavours. The resizer finds flavours only among the
# libraries that are present when the database is read.
foreach flavour {L SL R} {
  set lef_name asap7sc7p5t_28_${flavour}_1x_220121a
  if {[[ord::get_db] findLib $lef_name] eq "NULL"} {
    read_lef $platform_dir/lef/$lef_name.lef
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline comes from the settings, since it is frozen with the RTL. The
# synthesized area is kept to report the starting utilization.
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %s" $cell_area $macro_area $core_width $core_height $macro_arrangement]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

$block setMinRoutingLayer [[$tech findLayer [lindex [split $routing_layers -] 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_routing_layer] getRoutingLevel]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Macros
set banks [instances_of $bank_master]
set checks [instances_of $check_master]
set tags [instances_of $tag_master]
set calendars [instances_of $calendar_master]
foreach {name list count} [list $bank_master $banks 4 $check_master $checks 1 $tag_master $tags 1 $calendar_master $calendars 2] {
  if {[llength $list] != $count} {
    error "Floorplan: expected $count instances of $name, found [llength $list]"
  }
}
lassign $banks bank0 bank1 bank2 bank3
lassign $calendars calendar_a calendar_b
proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }
set bank_width [width_of $bank0]
set bank_height [height_of $bank0]

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set core_middle [expr {$core_margin_y + $core_height / 2}]
set center_x [expr {$core_margin_x + $core_width / 2}]

# Macro x places are snapped to the site. Each macro is then moved down (or
# up, at the south edge) by less than one M4 pitch so that its pins lie on
# M4 tracks, whatever its orientation.
proc put_macro {inst x y orient} {
  global core_bottom dbu
  set x [snap $x 0.054 down]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set shift [expr {$pin_y - 0.012 - [snap [expr {$pin_y - 0.012}] 0.048 down]}]
  if {$shift > 1e-6} {
    set y [expr {$y - $shift < $core_bottom - 1e-6 ? $y + 0.048 - $shift : $y - $shift}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# The small macros sit in mirrored pairs on the north edge: the calendars
# near the clock pins, the check-bit and tag macros east of them. R180 puts a
# macro's pins on its east edge and MX on its west edge, both with the clock
# pin at the south end, nearest the clock root.
set short_height [height_of $calendar_a]
set north_y [expr {$core_top - $short_height}]
set calendar_x [expr {$core_left + 10.8}]
put_macro $calendar_a $calendar_x $north_y R180
put_macro $calendar_b [expr {$calendar_x + [width_of $calendar_a] + $calendar_channel}] $north_y MX
set check_x [expr {$center_x - 2.0}]
put_macro $checks $check_x $north_y R180
put_macro $tags [expr {$check_x + [width_of $checks] + $small_channel}] $north_y MX

switch $macro_arrangement {
  rows {
    # One row of two mirrored bank pairs on the south edge, each pair facing
    # its own channel, with the pairs' backs toward the middle.
    # The backs of the two pairs stand exactly two halos apart, so that no
    # sliver of row is left between them.
    put_macro $bank0 $core_left $core_bottom MY
    put_macro $bank3 [expr {$core_right - $bank_width}] $core_bottom R0
    put_macro $bank2 [expr {$core_right - 2 * $bank_width - $bank_channel}] $core_bottom MY
    set bank2_x [microns [[$bank2 getBBox] xMin]]
    put_macro $bank1 [expr {$bank2_x - 2 * $macro_halo - $bank_width}] $core_bottom R0
    set band_top [expr {$core_bottom + $bank_height}]
    set channels [list [list [expr {$core_left + $bank_width}] [microns [[$bank1 getBBox] xMin]]] \
                       [list [microns [[$bank2 getBBox] xMax]] [expr {$core_right - $bank_width}]]]
  }
  bars {
    # The banks turned into horizontal bars, in two facing pairs around
    # west-to-east channels. R90 puts the pins on the south edge with the
    # write data to the west, MYR90 on the north edge in the same order.
    set bar_x [expr {$center_x - $bank_height / 2}]
    set bar_height $bank_width
    set y $core_bottom
    foreach {lower upper} [list $bank2 $bank0 $bank3 $bank1] {
      put_macro $lower $bar_x $y MYR90
      put_macro $upper $bar_x [expr {$y + $bar_height + $bank_channel}] R90
      set y [expr {$y + 2 * $bar_height + $bank_channel + 2 * $macro_halo + 4.32}]
    }
    set band_top [expr {$y - 2 * $macro_halo - 4.32}]
    set channels [list [list $bar_x [expr {$bar_x + $bank_height}]]]
  }
  default { error "Floorplan: unknown macro arrangement $macro_arrangement" }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks $checks $tags $calendars] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Pins
proc bits_of {port} {
  set block [ord::get_db_block]
  if {[$block findBTerm $port] ne "NULL"} { return [list $port] }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp [format {^%s\\?\[([0-9]+)\\?\]$} $port] [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} { error "Floorplan: no port $port" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc ports_of {names} {
  set bits {}
  foreach name $names { lappend bits {*}[bits_of $name] }
  return $bits
}

# Spread pins evenly over a list of intervals along one edge, in list order.
# West and east intervals run north to south, north and south ones west to east.
proc spread_pins {side pins intervals} {
  global die_width die_height pin_layer_side pin_layer_top
  set total 0.0
  foreach interval $intervals {
    lassign $interval start end
    set total [expr {$total + abs($end - $start)}]
  }
  set pitch [expr {$total / [llength $pins]}]
  if {$pitch < 0.096} { error "Floorplan: [llength $pins] pins do not fit on the $side edge" }
  set index 0
  foreach pin $pins {
    set distance [expr {($index + 0.5) * $pitch}]
    foreach interval $intervals {
      lassign $interval start end
      set length [expr {abs($end - $start)}]
      if {$distance <= $length} break
      set distance [expr {$distance - $length}]
    }
    set position [expr {$start + ($end > $start ? $distance : -$distance)}]
    switch $side {
      west  { set layer $pin_layer_side; set location [list 0 [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]] }
      east  { set layer $pin_layer_side; set location [list $die_width [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]] }
      north { set layer $pin_layer_top; set location [list [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}] $die_height] }
      south { set layer $pin_layer_top; set location [list [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}] 0] }
    }
    set size [expr {$side in {west east} ? {0.204 0.024} : {0.024 0.204}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West edge: link control at the north, data in bit order around the clock
# pins in the middle, credit return at the south, all north of the banks
set west_low [expr {$band_top + $macro_halo + 1}]
set west_high [expr {$core_top - 1}]
spread_pins west [ports_of {noc_valid noc_ready noc_sop noc_eop noc_circuit noc_bytes}] \
  [list [list $west_high [expr {$west_high - 6}]]]
spread_pins west [ports_of {noc_data}] \
  [list [list [expr {$west_high - 7}] [expr {$core_middle + 1}]] \
        [list [expr {$core_middle - 1}] [expr {$west_low + 5}]]]
spread_pins west {spine_sync clk_core scan_clk} \
  [list [list [expr {$core_middle + 0.5}] [expr {$core_middle - 0.5}]]]
spread_pins west [ports_of {noc_credit_valid noc_credit_clear noc_credit_circuit noc_credit_count}] \
  [list [list [expr {$west_low + 4}] $west_low]]

# East edge: flits between the banks and the north macros
spread_pins east [ports_of {mac_valid mac_sop mac_eop mac_error mac_circuit mac_bytes mac_flit}] \
  [list [list [expr {$north_y - $macro_halo - 1}] [expr {$band_top + $macro_halo + 1}]]]

# North edge: AXI in the open stretches west of the check-bit macro, beside
# and between the calendars, time base east of the tag macro
set tag_right [microns [[$tags getBBox] xMax]]
lassign [lmap inst [list $calendar_a $calendar_b] { microns [[$inst getBBox] xMin] }] calendar_a_left calendar_b_left
lassign [lmap inst [list $calendar_a $calendar_b] { microns [[$inst getBBox] xMax] }] calendar_a_right calendar_b_right
spread_pins north [ports_of {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
                             axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
                             axi_rvalid axi_rready axi_rdata axi_rresp}] \
  [list [list [expr {$core_left + 1}] [expr {$calendar_a_left - $macro_halo}]] \
        [list [expr {$calendar_a_right + $macro_halo}] [expr {$calendar_b_left - $macro_halo}]] \
        [list [expr {$calendar_b_right + $macro_halo}] [expr {[microns [[$checks getBBox] xMin]] - $macro_halo - 1}]]]
spread_pins north [ports_of {time_valid time_count}] \
  [list [list [expr {$tag_right + $macro_halo + 1}] [expr {$core_right - 1}]]]

# South edge: resets and test controls in the first channel's mouth, scan
# outputs in the last one's
lassign [lindex $channels 0] first_low first_high
lassign [lindex $channels end] last_low last_high
if {[llength $channels] == 1} {
  set first_high [expr {($first_low + $first_high) / 2 - 1}]
  set last_low [expr {$first_high + 2}]
}
spread_pins south [ports_of {core_rst_n half_rst_n qtr_rst_n test_mode scan_en scan_in}] \
  [list [list [expr {$first_low + $macro_halo + 1}] [expr {$first_high - $macro_halo - 1}]]]
spread_pins south [ports_of {scan_out}] \
  [list [list [expr {$last_low + $macro_halo + 1}] [expr {$last_high - $macro_halo - 1}]]]

foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
  if {!$placed} { error "Floorplan: port [$bterm getName] has no pin" }
}

# Taps
# Rows are cut 2 um around each macro, which also keeps the halo free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "synth_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "macro_arrangement $macro_arrangement"
foreach inst [concat $banks $checks $tags $calendars] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f %.3f %.3f" [string map {\\ ""} [$inst getName]] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $build_dir/floorplan.odb
