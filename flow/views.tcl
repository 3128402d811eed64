# Hand-off views at one corner

set timing_corners $::env(CORNER)
set mode $::env(MODE)
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(VIEW_DIR)
set suffix [dict get {slow ss fast ff} $timing_corners]

# Read the design and the constraints that the integrator's own drivers replace
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires in the functional session, and read them again in the scan one
set spef $out_dir/${design_top}_$suffix.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model with this mode and corner alone loaded
set library [expr {$mode eq "func" ? "${design_top}_$suffix" : "${design_top}_${mode}_$suffix"}]
write_timing_model -library_name $library $out_dir/$library.lib

# Write the abstract and netlist once, with the functional mode at the slow corner
if {$mode eq "func" && $timing_corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef

  # Take the supply pin layer out of the obstructions, which would otherwise cover the pins. Every
  # shape on that layer is a supply pin, so the pins alone describe it.
  set lef [open $out_dir/$design_top.lef]
  set lines [split [read $lef] \n]
  close $lef
  set kept {}
  set section ""
  set removed 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      set section [expr {$layer eq $supply_pin_layer ? "pin layer" : "obstruction"}]
      incr removed [expr {$section eq "pin layer"}]
    } elseif {$section eq "pin layer" && [string match RECT* $words]} {
      continue
    } elseif {$words eq "END"} {
      set section ""
    }
    if {$section ne "pin layer"} {
      lappend kept $line
    }
  }
  if {$removed != 1} {
    error "views: expected one $supply_pin_layer obstruction in the abstract, found $removed"
  }
  set lef [open $out_dir/$design_top.lef w]
  puts -nonewline $lef [join $kept \n]
  close $lef

  # Open a window round each signal pin in the obstruction of its layer, from the stage's routed DEF
  exec python3 flow/lef_windows.py --lef $out_dir/$design_top.lef --def [file rootname $::env(STAGE_IN)].def \
    --tech-lef $tech_lef --cell-lefs {*}$cell_lefs {*}$macro_lefs >@ stdout 2>@ stderr

  write_verilog $out_dir/$design_top.v
}
