# Global routing

set timing_corners {slow fast}
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
run_hook global_route

# Route and report the congestion
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimates and route the changed nets again. Setup is repaired only where it
# falls below its margin, because the repair otherwise resizes thousands of cells on paths that meet,
# hold buffers among them, and the hold repair then pads those paths again.
global_route -start_incremental
repair_design
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $route_hold_margin
remove_unloaded_cells
join_guides
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair antennas with metal bridges, since the kit has no diode cell
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# Place decap in the free space of the array's guides and beside the macros, after the repairs so
# that no logic cell moves. FIRM keeps later legalization off the decap. Note that remove_fillers
# takes the decap out as well, because the kit's decap cells are spacers like the fillers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap_capacitance [dict create]
set table [open flow/decap_cells.tsv]
while {[gets $table line] >= 0} {
  lassign [split $line \t] cell width capacitance
  if {$cell in $decap_cells} {
    dict set decap_capacitance $cell $capacitance
  }
}
close $table
foreach cell $decap_cells {
  if {![dict exists $decap_capacitance $cell]} {
    error "decap: $cell has no capacitance in flow/decap_cells.tsv"
  }
}

# Collect the areas: the array, feeder and drain guides, and a band around each macro's halo
set decap_areas {}
foreach region [$block getRegions] {
  if {[regexp {^(array|feeder)_} [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend decap_areas [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set reach [expr {round(($macro_halo + $decap_band) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend decap_areas [list [$inst getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set decap_areas [lsort -integer -index 1 $decap_areas]

# Find what each row already holds
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fill each free gap within an area from the west, largest cell first
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [expr {$decap_margin_sites * $site_width}]
set masters [lmap cell $decap_cells { [ord::get_db] findMaster $cell }]
set placed [dict create]
set count 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set origin [$row_box xMin]
  set row_right [$row_box xMax]
  set gaps {}
  set start $origin
  if {[dict exists $taken $y]} {
    foreach span [lsort -integer -index 0 [dict get $taken $y]] {
      lassign $span left right
      if {$right <= $origin || $left >= $row_right} {
        continue
      }
      if {$left > $start} {
        lappend gaps [list [expr {$start + $margin}] [expr {$left - $margin}]]
      }
      set start [expr {max($start, $right)}]
    }
  }
  if {$row_right > $start} {
    lappend gaps [list [expr {$start + $margin}] [expr {$row_right - $margin}]]
  }
  foreach gap $gaps {
    lassign $gap gap_left gap_right
    foreach area $decap_areas {
      lassign $area area_name area_left area_bottom area_right area_top
      if {$y < $area_bottom || $y + [$row_box dy] > $area_top} {
        continue
      }
      # Snap the shared span to the row's sites
      set left [expr {max($gap_left, $area_left)}]
      set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
      set right [expr {min($gap_right, $area_right)}]
      set right [expr {$origin + (($right - $origin) / $site_width) * $site_width}]
      foreach master $masters {
        while {$right - $left >= [$master getWidth]} {
          set inst [odb::dbInst_create $block $master decap_$count]
          $inst setOrient [$row getOrient]
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          dict lappend placed $area_name [$master getName]
          incr count
          set left [expr {$left + [$master getWidth]}]
        }
      }
      # Claim the span so that an overlapping area does not fill it again
      set gap_left [expr {max($gap_left, $left)}]
    }
  }
}
global_connect

# Report the decap by area and in total
set total_area 0.0
set total_capacitance 0.0
dict for {area_name cells} $placed {
  set area 0.0
  set capacitance 0.0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set capacitance [expr {$capacitance + [dict get $decap_capacitance $cell]}]
  }
  puts [format "decap: %s %d cells, %.2f um2, %.1f pF" $area_name [llength $cells] $area [expr {$capacitance / 1000}]]
  set total_area [expr {$total_area + $area}]
  set total_capacitance [expr {$total_capacitance + $capacitance}]
}
foreach cell $decap_cells {
  set number [llength [lsearch -all [concat {*}[dict values $placed]] $cell]]
  puts "decap: $cell $number cells, [dict get $decap_capacitance $cell] fF each"
}
puts [format "decap: %d cells, %.2f um2, %.1f pF in total" $count $total_area [expr {$total_capacitance / 1000}]]

check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min

write_guides $out_dir/$design_top.guide
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
