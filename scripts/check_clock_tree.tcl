# Clock tree check

source flow/settings.tcl
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
set failures 0

# Record one finding
proc finding {check ok detail} {
  global report failures corner
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts $report "$verdict $check: $detail"
  puts "clock_tree $corner: $verdict $check: $detail"
}

# Limits in ps
set max_insertion 350.0
set max_skew 80.0
set max_port_offset 50.0
set max_loop_skew 15.0

# A part's own targets, tighter than the limits, take their place where given
if {[info exists ::env(SKEW_TARGET)] && $::env(SKEW_TARGET) ne ""} {
  set max_skew $::env(SKEW_TARGET)
}
if {[info exists ::env(PORT_OFFSET_TARGET)] && $::env(PORT_OFFSET_TARGET) ne ""} {
  set max_port_offset $::env(PORT_OFFSET_TARGET)
}

# Read the corner's libraries
# The SRAM macros have a typical view only, which both corners share.
set corner_files [dict get [dict create ss $liberty_files ff $fast_liberty_files] $corner]
foreach file $corner_files {
  if {![file exists $file]} {
    error "no Liberty file $file"
  }
  read_liberty $file
}
puts "clock_tree $corner: [llength $corner_files] Liberty files"

# Read the layout and the functional constraints
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
read_sdc $period_sdc
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract a routed layout, or estimate the wires of a placed one as the flow does
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock_tree $corner: parasitics $parasitics"
puts $report "corner $corner"
puts $report "layout $layout"
puts $report "parasitics $parasitics"

# Return a pin's rising arrivals in ps: nominal, early and late
# The early arrival carries the 0.95 derate and the late one the 1.05 derate on every cell and net of
# the tree. Those are symmetric, so the midpoint of the two is the nominal arrival.
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  list [expr {($early + $late) / 2.0}] $early $late
}

# Print the earliest and latest sinks of a set
proc extremes {label arrivals} {
  global corner
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  foreach {pin time} [concat [lrange $sorted 0 5] [lrange $sorted end-5 end]] {
    puts [format "clock_tree %s: %s %8.1f ps %s" $corner $label $time $pin]
  }
}

# Find the SRAM macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
puts "clock_tree $corner: [llength $macros] SRAM macros"

foreach clock_name {core_clk apb_clk} {
  set clock [get_clocks $clock_name]

  # Collect the registers and the SRAM clock pins of this clock
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
      lappend macro_pins [get_full_name $pin]
    } else {
      lappend register_pins [get_full_name $pin]
    }
  }
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock_name in [lmap each [get_property $pin clocks] { get_name $each }]} {
        lappend macro_pins [get_full_name $pin]
      }
    }
  }
  set macro_pins [lsort -unique $macro_pins]
  if {![llength $register_pins]} {
    error "no registers on $clock_name"
  }

  # Measure each sink
  # The clocks rise at 0 with no source latency, so a sink's arrival is its insertion delay.
  set arrivals {}
  set early_times {}
  set late_times {}
  set register_arrivals {}
  set macro_times {}
  set missing {}
  foreach {kind names} [list register $register_pins macro $macro_pins] {
    foreach name $names {
      set times [rise_arrival [get_pins $name]]
      if {$times eq ""} {
        lappend missing $name
        continue
      }
      lassign $times time early late
      lappend arrivals $name $time
      lappend early_times $early
      lappend late_times $late
      if {$kind eq "macro"} {
        lappend macro_times $time
      } else {
        lappend register_arrivals $name $time
      }
    }
  }
  finding ${clock_name}_arrivals [expr {![llength $missing]}] \
    "[llength $register_pins] registers and [llength $macro_pins] SRAM clock pins, [llength $missing] without a rising arrival [lrange $missing 0 4]"
  if {![llength $arrivals]} continue

  # Measure insertion delay and skew over every sink, nominal and with each derate
  # The insertion limit binds the late figure, which a neighbour's tree must match. The skew limit
  # binds the skew among the late arrivals, the largest of the three that share one derate. The spread
  # from the earliest early to the latest late arrival mixes the two derates, which timing analysis
  # already counts as variation, and is reported alone.
  set times [lmap {pin time} $arrivals { set time }]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - $earliest}]
  set earliest_early [tcl::mathfunc::min {*}$early_times]
  set latest_early [tcl::mathfunc::max {*}$early_times]
  set earliest_late [tcl::mathfunc::min {*}$late_times]
  set latest_late [tcl::mathfunc::max {*}$late_times]
  set early_skew [expr {$latest_early - $earliest_early}]
  set late_skew [expr {$latest_late - $earliest_late}]
  set spread [expr {$latest_late - $earliest_early}]
  set register_times [lmap {pin time} $register_arrivals { set time }]
  set mean [expr {[tcl::mathop::+ {*}$register_times] / double([llength $register_times])}]
  extremes $clock_name $arrivals
  puts $report [format "%s_insertion_ps %.1f" $clock_name $latest]
  puts $report [format "%s_insertion_late_ps %.1f" $clock_name $latest_late]
  puts $report [format "%s_insertion_early_ps %.1f" $clock_name $latest_early]
  puts $report [format "%s_skew_ps %.1f" $clock_name $skew]
  puts $report [format "%s_skew_early_ps %.1f" $clock_name $early_skew]
  puts $report [format "%s_skew_late_ps %.1f" $clock_name $late_skew]
  puts $report [format "%s_spread_early_to_late_ps %.1f" $clock_name $spread]
  puts $report [format "%s_mean_register_arrival_ps %.1f" $clock_name $mean]
  puts [format "clock_tree %s: %s insertion %.1f ps nominal, %.1f ps late, %.1f ps early" \
    $corner $clock_name $latest $latest_late $latest_early]
  puts [format "clock_tree %s: %s skew %.1f ps nominal, %.1f ps late, %.1f ps early, %.1f ps from earliest early to latest late" \
    $corner $clock_name $skew $late_skew $early_skew $spread]
  finding ${clock_name}_insertion [expr {$latest_late <= $max_insertion}] \
    [format "%.1f ps late (%.1f ps nominal), limit %.0f" $latest_late $latest $max_insertion]
  finding ${clock_name}_skew [expr {$late_skew <= $max_skew && $skew <= $max_skew}] \
    [format "%.1f ps late (%.1f ps nominal, %.1f ps early), limit %.0f" $late_skew $skew $early_skew $max_skew]
  if {[llength $macro_times]} {
    puts [format "clock_tree %s: %s SRAM clock pins %.1f to %.1f ps, registers %.1f to %.1f ps, mean %.1f ps" \
      $corner $clock_name [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
      [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $mean]
  }
  if {$clock_name ne "core_clk"} continue

  # Find the registers on the stream ports: the first ones behind the inputs and the last ones
  # ahead of the outputs
  set stream_inputs [get_ports -filter "direction == input" {act_* err_* grad_*}]
  set stream_outputs [get_ports -filter "direction == output" {act_* err_* grad_*}]
  set port_cells {}
  foreach pin [get_fanout -from $stream_inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
      lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach pin [get_fanin -to $stream_outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
      lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set port_cells [lsort -unique $port_cells]
  set port_arrivals {}
  foreach {pin time} $register_arrivals {
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[lsearch -exact -sorted $port_cells $cell] >= 0} {
      lappend port_arrivals $pin $time
    }
  }
  if {![llength $port_arrivals]} {
    finding port_registers 0 "no registers found on the stream ports"
    continue
  }

  # Compare each port register with the registers' mean arrival, from which the port budgets count,
  # both nominal
  set worst_pin ""
  set worst_offset 0.0
  foreach {pin time} $port_arrivals {
    set offset [expr {$time - $mean}]
    if {abs($offset) >= abs($worst_offset)} {
      set worst_offset $offset
      set worst_pin $pin
    }
  }
  set port_times [lmap {pin time} $port_arrivals { set time }]
  puts $report [format "port_register_offset_ps %.1f" $worst_offset]
  finding port_register_offset [expr {abs($worst_offset) <= $max_port_offset}] \
    [format "%d registers on the stream ports at %.1f to %.1f ps against a mean of %.1f ps, worst %+.1f ps at %s, limit %.0f" \
      [expr {[llength $port_arrivals] / 2}] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
      $mean $worst_offset $worst_pin $max_port_offset]
}

# Collect each array cell's accumulator and exponent clock pins
set loop_pins [dict create]
foreach register [get_cells -quiet {u_mac_array.*.u_cell.accumulator* u_mac_array.*.u_cell.exponent*}] {
  if {![regexp {^u_mac_array\.g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_cell\.} [get_full_name $register] -> row column]} {
    error "loop register [get_full_name $register] is in no array cell"
  }
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend loop_pins [list $row $column] $pin
    }
  }
}
set rows [lsort -integer -unique [lmap key [dict keys $loop_pins] { lindex $key 0 }]]
set columns [lsort -integer -unique [lmap key [dict keys $loop_pins] { lindex $key 1 }]]
if {![dict size $loop_pins] || [dict size $loop_pins] != [llength $rows] * [llength $columns]} {
  finding loop_skew 0 "[dict size $loop_pins] array cells with loop registers, not a full array"
} else {

  # Tabulate the late skew among each cell's loop registers
  set table [format "%6s" r\\c]
  foreach column $columns {
    append table [format " %6s" $column]
  }
  set worst {}
  foreach row $rows {
    append table [format "\n%6s" $row]
    foreach column $columns {
      set lates {}
      foreach pin [dict get $loop_pins [list $row $column]] {
        set times [rise_arrival $pin]
        if {$times eq ""} {
          error "no rising arrival at [get_full_name $pin]"
        }
        lappend lates [lindex $times 2]
      }
      set skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
      append table [format " %6.1f" $skew]
      if {![llength $worst] || $skew > [lindex $worst 0]} {
        set worst [list $skew $row $column [llength $lates]]
      }
    }
  }
  puts $report "loop_skew_late_ps table, rows r and columns c"
  puts $report $table
  puts $report [format "loop_skew_late_ps %.1f" [lindex $worst 0]]
  foreach line [split $table \n] {
    puts "clock_tree $corner: loop skew $line"
  }
  lassign $worst skew row column count
  finding loop_skew [expr {$skew <= $max_loop_skew}] \
    [format "worst %.1f ps late among the %d loop registers of cell %d,%d, limit %.0f" $skew $count $row $column $max_loop_skew]
}

close $report
if {$failures} {
  error "$failures clock tree checks failed at $corner"
}
puts "clock_tree $corner: PASS"
