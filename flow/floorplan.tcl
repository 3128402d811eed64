# Floorplan

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $design_top
read_constraints constraints/flow.sdc
run_hook floorplan

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the frozen core outline, which must be whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "core outline $core_width x $core_height um is not a whole number of sites and rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
proc macro_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set act_tiles [list [macro_of u_act_tile0.*] [macro_of u_act_tile1.*]]
set err_tiles [list [macro_of u_err_tile0.*] [macro_of u_err_tile1.*]]
set quant_rf [macro_of u_quant_rf.*]
set grad_banks [lmap bank {0 1 2 3} { macro_of u_grad_bank$bank.* }]

# Snap to the placement grid; y steps of 2.16 um also put the macros' M4 pins on track
set grid_x $site_width
set grid_y 2.16
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Place the activation tiles against the west edge and the error tiles east of the channel,
# mirrored so that their pins face east. Each pair stands flush with the north and south edges.
lassign [macro_size [lindex $act_tiles 0]] tile_width tile_height
set act_x $core_left
set err_x [snap [expr {$core_left + $tile_width + $channel_width}] $grid_x]
set north_y [snap [expr {$core_top - $tile_height}] $grid_y]
set south_y [expr {ceil($core_bottom / $grid_y - 1e-6) * $grid_y}]
place_macro -macro_name [lindex $act_tiles 0] -location [list $act_x $north_y] -orientation MY
place_macro -macro_name [lindex $act_tiles 1] -location [list $act_x $south_y] -orientation MY
place_macro -macro_name [lindex $err_tiles 0] -location [list $err_x $north_y] -orientation MY
place_macro -macro_name [lindex $err_tiles 1] -location [list $err_x $south_y] -orientation MY

# Place the quantizer register file in the middle of the channel, pins east
lassign [macro_size $quant_rf] rf_width rf_height
set rf_x [snap [expr {$core_left + $tile_width + ($channel_width - $rf_width) / 2}] $grid_x]
set rf_y [snap [expr {$core_bottom + ($core_height - $rf_height) / 2}] $grid_y]
place_macro -macro_name $quant_rf -location [list $rf_x $rf_y] -orientation MY

# Place the gradient banks in two columns of two at the east edge, pins west
lassign [macro_size [lindex $grad_banks 0]] bank_width bank_height
set bank_east_x [snap [expr {$core_right - $bank_width}] $grid_x]
set bank_west_x [snap [expr {$bank_east_x - $macro_gap - $bank_width}] $grid_x]
# Step the west column further west until its pins' west edge lies on an M5 track. With a track
# through the middle of the 24 nm pins the router drops a via onto every pin on that one track,
# and the vias of neighbouring pins collide.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin - track_pitch
set site_dbu [expr {round($grid_x * $dbu)}]
set west_dbu [expr {round($bank_west_x * $dbu)}]
while {($west_dbu - $track_origin) % $track_pitch != 0} {
  incr west_dbu -$site_dbu
}
set bank_west_x [expr {double($west_dbu) / $dbu}]
set bank_north_y [snap [expr {$core_top - $bank_height}] $grid_y]
place_macro -macro_name [lindex $grad_banks 0] -location [list $bank_east_x $bank_north_y] -orientation R0
place_macro -macro_name [lindex $grad_banks 1] -location [list $bank_east_x $south_y] -orientation R0
place_macro -macro_name [lindex $grad_banks 2] -location [list $bank_west_x $bank_north_y] -orientation R0
place_macro -macro_name [lindex $grad_banks 3] -location [list $bank_west_x $south_y] -orientation R0

# Fix the macros and keep cells out of their halos
foreach name [concat $act_tiles $err_tiles [list $quant_rf] $grad_banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Cut the rows around the macros and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# Place the SRAM clock gates beside their pins
if {$macro_gates_at_pins} {
  source flow/macro_gates.tcl
}

# List a bus's bits from 0 upwards
proc bus_bits {name} {
  set block [ord::get_db_block]
  set bits {}
  while {[$block findBTerm "$name\[[llength $bits]\]"] ne "NULL"} {
    lappend bits "$name\[[llength $bits]\]"
  }
  if {$bits eq {}} {
    error "no port $name\[0\]"
  }
  return $bits
}

# Spread pins in list order from one point of an edge to another, each on its own track of the edge's
# pin layer with at least one free track between neighbours
proc spread_pins {names edge from to} {
  global pin_layer_horizontal pin_layer_vertical pin_length die_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vertical [expr {$edge in {bottom top}}]
  set layer_name [expr {$vertical ? $pin_layer_vertical : $pin_layer_horizontal}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin - pitch
  } else {
    lassign [$grid getGridPatternY 0] origin - pitch
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set size [expr {$vertical ? [list $width $pin_length] : [list $pin_length $width]}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set last ""
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set track [expr {round((($from + $index * $step) * $dbu - $origin) / $pitch)}]
    incr index
    if {$last ne "" && abs($track - $last) < 2} {
      set track [expr {$last + ($step < 0 ? -2 : 2)}]
    }
    set last $track
    set position [expr {double($origin + $track * $pitch) / $dbu}]
    switch -- $edge {
      left { set location [list 0 $position] }
      right { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
      top { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
}

# Place the streams on the west and east edges. Each stream's valid, ready and last stand beside its
# data, and the activation beat's unused bits lie at the north end.
set middle_y [expr {$die_height / 2}]
set edge_end [expr {$die_height - $core_margin}]
set act_pins [concat act_tvalid act_tready act_tlast [bus_bits act_tdata]]
set err_pins [concat err_tvalid err_tready err_tlast [bus_bits err_tdata]]
set grad_pins [concat grad_tvalid grad_tready grad_tlast [bus_bits grad_tdata]]
spread_pins $act_pins left [expr {$middle_y + $pin_group_gap}] $edge_end
spread_pins $err_pins left [expr {$middle_y - $pin_group_gap}] $core_margin
spread_pins $grad_pins right $core_margin $edge_end

# Place the clock and reset at the southwest corner, below the activation tile column
set clock_x [expr {$core_left + $tile_width / 2}]
spread_pins {core_clk core_rst_n} bottom $clock_x [expr {$clock_x + $pin_group_gap}]

# Spread APB along the south edge between the error tile column and the gradient banks
set apb_pins [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_bits apb_paddr] [bus_bits apb_pstrb] \
  [bus_bits apb_pwdata] apb_pready apb_pslverr [bus_bits apb_prdata]]
spread_pins $apb_pins bottom $err_x $bank_west_x

# Place the test controls in the middle of the north edge. The chain ends stand in order across the
# edge until the stitching stage moves each pair above its chain.
set middle_x [expr {$die_width / 2}]
spread_pins {test_mode scan_en} top [expr {$middle_x - $pin_group_gap}] [expr {$middle_x + $pin_group_gap}]
set chain_pins {}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend chain_pins $scan_in $scan_out
}
spread_pins $chain_pins top $core_left $core_right

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[lindex [$bterm getBPins] 0] eq ""} {
    error "port [$bterm getName] has no place"
  }
}

# Guide each array row beside its feeder copy
source flow/guides.tcl

# Report the derived figures
set report [open $out_dir/floorplan.rpt w]
puts $report "synthesized_cell_area_um2 [format %.3f $cell_area]"
puts $report "macro_area_um2 [format %.3f $macro_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "aspect [format %.4f [expr {$core_width / $core_height}]]"
puts $report "utilization_pct [format %.3f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
