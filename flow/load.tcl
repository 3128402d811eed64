# Libraries and wire models

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $macro_lefs {
  read_lef $file
}

# Read the Liberty sets, at SS alone unless the stage names its corners
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_liberty [dict create slow $liberty_files fast $fast_liberty_files]
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach file [dict get $corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [dict get $corner_liberty $timing_corners] {
    read_liberty $file
  }
}

# Set the wire models
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells

# Run a tool's own commands for this step where the tool has any
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}

# Read a mode's constraints after the part's period file, which sets the core clock's period
proc read_constraints {sdc} {
  read_sdc $::period_sdc
  read_sdc $sdc
}

# Put every placed cell that belongs to no group and stands inside a placement guide into that guide's
# group: the repair and clock buffers, and any other cell that placement left there. The legalizer keeps
# every cell outside a group out of the guides, so a repair buffer that the timer put among the array's
# cells was moved up to 50 um away, beyond the guide's edge.
proc join_guides {} {
  if {!$::guide_new_cells} {
    return
  }
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_guides: $joined cells joined the guide that they stand in"
}

# Remove the cells that the repairs left driving nothing, then any driver that this leaves with no load.
# Rebuffering can move every load of an inverter to a new buffer and keep the inverter. Spares, whose
# outputs stay open until a change needs them, are kept.
proc remove_unloaded_cells {} {
  if {!$::remove_unloaded} {
    return
  }
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [string match ${::spare_prefix}_* [$inst getName]]} continue
      set outputs 0
      set used 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        incr outputs
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
          set used 1
        }
      }
      if {$outputs && !$used} {
        lappend found $inst
      }
    }
    if {![llength $found]} break
    foreach inst $found {
      puts "remove_unloaded_cells: [$inst getName] ([[$inst getMaster] getName]) drives nothing"
      set nets {}
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
          $term disconnect
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  puts "remove_unloaded_cells: $removed cells removed"
}

