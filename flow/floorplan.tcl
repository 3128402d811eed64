# Floorplan

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $design_top
read_sdc constraints/flow.sdc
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

# Place the pins by edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set middle_y [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names {act_*}] -region left:$middle_y-$die_height
set_io_pin_constraint -pin_names [port_names {err_*}] -region left:0-$middle_y
set_io_pin_constraint -pin_names [port_names {grad_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] -region bottom:0-[expr {$core_left + $tile_width}]
set_io_pin_constraint -pin_names [port_names {apb_*}] -region bottom:$err_x-$bank_west_x
set_io_pin_constraint -pin_names [port_names {test_mode scan_*}] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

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
