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
