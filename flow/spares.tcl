# Spare cells

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
run_hook spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the nets that clock gates drive
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    dict set gated_nets [$net getName] 1
  }
}

# Collect the placed cells and the registers of each region by module path
# Registers that no clock gate drives are listed apart for the kinds in spare_free_kinds.
set region_points [dict create]
set region_registers [dict create]
set region_free_registers [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach {region patterns} $spare_regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend region_points $region $point
        if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
          set net [[$inst findITerm CLK] getNet]
          dict lappend region_registers $region [list {*}$point $net]
          if {![dict exists $gated_nets [$net getName]]} {
            dict lappend region_free_registers $region [list {*}$point $net]
          }
        }
        break
      }
    }
  }
}
foreach {region count} $spare_clusters {
  if {![dict exists $region_points $region] || ![dict exists $region_registers $region]} {
    error "no placed cell or register matches the $region region ([dict get $spare_regions $region])"
  }
  if {[llength $spare_free_kinds] && ![dict exists $region_free_registers $region]} {
    error "every register of the $region region is behind a clock gate, leaving no free-running clock for $spare_free_kinds"
  }
  puts "spares: $region: [llength [dict get $region_points $region]] placed cells, $count clusters"
}

# Split a region's cells into strips of equal count from west to east, and each strip into parts of
# equal count from south to north, one part a cluster. Each cluster stands at the cell nearest the mean
# of its part, so that it lands among the region's own logic rather than in a macro or its halo.
# A region with an edge share gets two strips only, that share of its cells along its west edge and
# the same share along its east edge.
proc cluster_centres {points count edge_share} {
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  set strips {}
  if {$edge_share > 0} {
    set edge [expr {max(1, round($edge_share * $total))}]
    lappend strips [lrange $points 0 [expr {$edge - 1}]] [lrange $points end-[expr {$edge - 1}] end]
  } else {
    set last [expr {$total - 1}]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set width [expr {[lindex $xs [expr {round(0.95 * $last)}]] - [lindex $xs [expr {round(0.05 * $last)}]]}]
    set height [expr {[lindex $ys [expr {round(0.95 * $last)}]] - [lindex $ys [expr {round(0.05 * $last)}]]}]
    set columns [expr {max(1, min($count, round(sqrt($count * double($width) / max($height, 1)))))}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend strips [lrange $points [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
    }
  }
  set columns [llength $strips]
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 1 [lindex $strips $column]]
    set rows [expr {$count / $columns + ($column < $count % $columns)}]
    for {set row 0} {$row < $rows} {incr row} {
      set part [lrange $strip [expr {$row * [llength $strip] / $rows}] [expr {($row + 1) * [llength $strip] / $rows - 1}]]
      set mean_x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / double([llength $part])}]
      set mean_y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / double([llength $part])}]
      set nearest ""
      set best Inf
      foreach point $part {
        lassign $point x y
        set distance [expr {($x - $mean_x) ** 2 + ($y - $mean_y) ** 2}]
        if {$distance < $best} {
          set best $distance
          set nearest $point
        }
      }
      lappend centres $nearest
    }
  }
  return $centres
}

# Find the placement guide whose box holds a point
proc guide_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

# Look up the masters
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}
set tie_master [find_master $spare_tie]
set masters [dict create]
foreach {kind name count} $spare_mix {
  dict set masters $kind [find_master $name]
}
foreach kind $spare_free_kinds {
  if {![dict exists $masters $kind] || ![[dict get $masters $kind] isSequential]} {
    error "spare kind $kind of spare_free_kinds is no flop of spare_mix"
  }
}

# Find the clock net of the register nearest a point
proc nearest_clock {registers x y} {
  set best Inf
  foreach register $registers {
    lassign $register register_x register_y net
    set distance [expr {double($register_x - $x) ** 2 + double($register_y - $y) ** 2}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]

# Add the clusters
# Every input takes the cluster's tie-low net. A flop's clock pin takes the clock of the nearest
# register in the region, gated or free, so that the tree builder puts the spare in that register's
# leaf instead of giving it a buffer of its own. A flop of a kind in spare_free_kinds takes the clock
# of the nearest register that no clock gate drives, which before the tree is the root clock net.
# The combinational spares, the tie cell and its net are kept from the repair and sizing tools.
set table [open $out_dir/clusters.tsv w]
set clock_columns clock
if {[llength $spare_free_kinds]} {
  lappend clock_columns free_clock
}
puts $table "region\tcluster\tx_um\ty_um\tguide\t[join $clock_columns \t]\t[join [dict keys $masters] \t]\ttie"
set spare_count 0
set tie_count 0
foreach {region count} $spare_clusters {
  set edge_share 0
  if {[dict exists $spare_edge_shares $region]} {
    set edge_share [dict get $spare_edge_shares $region]
  }
  set number 0
  foreach centre [cluster_centres [dict get $region_points $region] $count $edge_share] {
    set name ${spare_prefix}_${region}_$number
    set clock_net [nearest_clock [dict get $region_registers $region] {*}$centre]
    set clock_names [list [$clock_net getName]]
    set clock_text "clock [$clock_net getName]"
    if {[llength $spare_free_kinds]} {
      set free_clock_net [nearest_clock [dict get $region_free_registers $region] {*}$centre]
      lappend clock_names [$free_clock_net getName]
      append clock_text ", free clock [$free_clock_net getName]"
    }
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    incr tie_count
    set cells [list $tie]
    set counts {}
    foreach {kind master_name copies} $spare_mix {
      set master [dict get $masters $kind]
      for {set index 0} {$index < $copies} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
        foreach term [$inst getITerms] {
          set mterm [$term getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getSigType] eq "CLOCK" && $kind in $spare_free_kinds} {
            $term connect $free_clock_net
          } elseif {[$mterm getSigType] eq "CLOCK"} {
            $term connect $clock_net
          } else {
            $term connect $low
          }
        }
        # Leave spare flops free, because the tree builder stops on a register that it may not touch
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        lappend cells $inst
        incr spare_count
      }
      lappend counts $copies
    }
    $low setDoNotTouch 1

    # Lay the cluster out in two rows from the centre for the legalizer
    lassign $centre centre_x centre_y
    set base_y [expr {[$core yMin] + ($centre_y - [$core yMin]) / $row_height * $row_height}]
    set widths {0 0}
    foreach inst $cells {
      set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
      lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth]}]
      dict lappend rows $side $inst
    }
    foreach side {0 1} {
      set x [expr {[$core xMin] + ($centre_x - [lindex $widths $side] / 2 - [$core xMin]) / $site_width * $site_width}]
      foreach inst [dict get $rows $side] {
        $inst setLocation $x [expr {$base_y + $side * $row_height}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
    }
    unset rows

    # Join the guide that the centre lies in, so that the legalizer keeps the cluster there
    set guide [guide_at $centre_x $centre_y]
    set guide_name -
    if {$guide ne ""} {
      foreach inst $cells {
        $guide addInst $inst
      }
      set guide_name [$guide getName]
    }
    set x_um [format %.2f [expr {double($centre_x) / $dbu}]]
    set y_um [format %.2f [expr {double($centre_y) / $dbu}]]
    puts $table "$region\t$number\t$x_um\t$y_um\t$guide_name\t[join $clock_names \t]\t[join $counts \t]\t1"
    puts "spares: $name at $x_um $y_um, [llength $cells] cells, guide $guide_name, $clock_text"
    incr number
  }
}
close $table
global_connect
puts "spares: $spare_count spare cells and $tie_count tie cells in [expr {[llength $spare_clusters] / 2}] regions"

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
