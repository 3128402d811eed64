# Array placement guides

# Collect the array rows, the drain multiplexers and the feeder copy for each row
# Names keep the escaped brackets of the netlist.
set row_cells [dict create]
set feeder_cells [dict create]
set drain_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_mac_array\.g_row\\?\[([0-9]+)\\?\]\.} $name -> row]} {
    dict lappend row_cells $row $inst
  } elseif {[string match u_mac_array.* $name]} {
    lappend drain_cells $inst
  } elseif {[regexp {^u_feeder\.g_row\\?\[([0-9]+)\\?\]\.} $name -> row]} {
    dict lappend feeder_cells $row $inst
  }
}
set array_rows [dict size $row_cells]
if {$array_rows == 0} {
  error "no cells under u_mac_array.g_row"
}

# Size the guides from the cells' area
proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
set array_area [cell_area [concat {*}[dict values $row_cells]]]
set feeder_area [cell_area [concat {*}[dict values $feeder_cells]]]
set drain_area [cell_area $drain_cells]
set guide_left [expr {$err_x + $tile_width + $macro_halo}]
set guide_right [expr {$bank_west_x - $macro_halo}]
set feeder_width [expr {max($guide_min_width, $feeder_area / $core_height / $guide_density)}]
set array_width [expr {max($guide_min_width, $array_area / $core_height / $guide_density)}]
set drain_width [expr {max($guide_min_width, $drain_area / $core_height / $guide_density)}]
set needed [expr {$feeder_width + $array_width + $drain_width}]
if {$needed > $guide_right - $guide_left} {
  error "guides need [format %.1f $needed] um, the space east of the error tiles has [format %.1f [expr {$guide_right - $guide_left}]]"
}
set feeder_x $guide_left
set array_x [expr {$feeder_x + $feeder_width}]
set drain_x [expr {$array_x + $array_width}]
set drain_end [expr {$drain_x + $drain_width}]

# Make one inclusive region for each group
proc add_guide {name cells x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "guide $name: [llength $cells] cells in [format {%.2f %.2f %.2f %.2f} $x1 $y1 $x2 $y2]"
}

# Row 0 lies at the north edge; a row's feeder copy takes the same band west of it
set band_height [expr {$core_height / $array_rows}]
for {set row 0} {$row < $array_rows} {incr row} {
  set band_top [expr {$core_top - $row * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  add_guide array_row$row [dict get $row_cells $row] $array_x $band_bottom $drain_x $band_top
  if {[dict exists $feeder_cells $row]} {
    add_guide feeder_row$row [dict get $feeder_cells $row] $feeder_x $band_bottom $array_x $band_top
  }
}
add_guide array_drain $drain_cells $drain_x $core_bottom $drain_end $core_top
