# Path group timing report

# Stop with a FAIL line in the log and in the report
proc fail {message} {
  puts "FAIL $message"
  if {[info exists ::env(REPORT)]} {
    set report [open $::env(REPORT) w]
    puts $report "FAIL $message"
    close $report
  }
  exit 1
}

foreach name {STAGE_IN SDC MODE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set timing_corners $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$timing_corners ni {slow fast}} {
  fail "CORNER is '$timing_corners', not slow or fast"
}
if {$mode ni {func scan}} {
  fail "MODE is '$mode', not func or scan"
}
source flow/settings.tcl
source flow/load.tcl

# Return the objects that a query found, or stop when it found none
proc require {what objects} {
  if {![llength $objects]} {
    fail "$what: the query matched nothing"
  }
  return $objects
}

# Format a time in ps, or stop when it is no number
proc ps {what value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$what: '$value' is no time"
  }
  format %.1f $value
}

# Return the slack and endpoint of the worst path of a group
proc worst {group side} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [ps "$group $side slack" [get_property $end slack]] [get_full_name [get_property $end endpoint]]
}

# Add a key and value to the summary
proc record {key value} {
  global summary
  lappend summary "$key $value"
}

puts "report_paths: $mode mode, $timing_corners corner, $::env(STAGE_IN)"

# Read the design, with the extracted wires and the built clock tree of a routed one
# A file that can't be read stops the script like any other failure.
if {[catch {read_db $::env(STAGE_IN)} message]} {
  fail "read_db $::env(STAGE_IN): $message"
}
set block [ord::get_db_block]
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
  }
  set ::clock_tree_built 1
  if {[catch {read_constraints $::env(SDC)} message]} {
    fail "read_constraints $::env(SDC): $message"
  }
  set_propagated_clock [all_clocks]
  set parasitics "the flow's extraction, $spef"
} else {
  if {[catch {read_constraints $::env(SDC)} message]} {
    fail "read_constraints $::env(SDC): $message"
  }
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set summary {}
record mode $mode
record corner $timing_corners
record database $::env(STAGE_IN)
record period $::period_sdc
record sdc $::env(SDC)
record parasitics $parasitics

# Accumulate loop
set loop_registers [require "accumulator and exponent registers" \
  [get_cells {u_mac_array.*.u_cell.accumulator* u_mac_array.*.u_cell.exponent*}]]
if {[sta::is_path_group_name accumulate_loop]} {
  set loop_source "from the constraints"
} else {
  group_path -name accumulate_loop -from $loop_registers -to $loop_registers
  set loop_source "defined for this report"
}
set groups [list accumulate_loop "C2 loop, accumulator and exponent registers to themselves ($loop_source)"]

# Multiply
set product_registers [require "product registers" [get_cells u_mac_array.*.u_cell.product*]]
group_path -name multiply -to $product_registers
lappend groups multiply "C1, paths ending at the product and product exponent registers"

# Multiply into the loop
group_path -name multiply_to_loop -from $product_registers -to $loop_registers
lappend groups multiply_to_loop "C1 to C2, product and product exponent registers to the accumulator and exponent registers"

# Ports by interface and direction
# The clock and reset ports are left out here, since the resets have groups of their own below.
set interfaces {act err grad apb}
if {$mode eq "scan"} {
  lappend interfaces scan
}
set unchecked {}
foreach interface $interfaces {
  set patterns [expr {$interface eq "scan" ? {scan_in* scan_out*} : "${interface}_*"}]

  # Expect no chain paths where the chain inputs reach no cell, as before the chains are stitched
  if {$interface eq "scan"} {
    set chain_loads 0
    foreach port [require "scan inputs" [get_ports scan_in*]] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      if {$net ne "NULL"} {
        incr chain_loads [llength [$net getITerms]]
      }
    }
    record scan_chains [expr {$chain_loads ? "stitched" : "not stitched"}]
    if {!$chain_loads} {
      foreach name {scan_in scan_out} {
        dict set unchecked $name setup "none, the scan chains are not stitched in this database"
        dict set unchecked $name hold "none, the scan chains are not stitched in this database"
      }
    }
  }

  foreach direction {input output} {
    set ports {}
    foreach port [get_ports -filter "direction == $direction" $patterns] {
      if {![string match *_clk [get_full_name $port]] && ![string match *_rst_n [get_full_name $port]]} {
        lappend ports $port
      }
    }
    set name ${interface}_[expr {$direction eq "input" ? "in" : "out"}]
    require "$name ports" $ports
    if {$direction eq "input"} {
      group_path -name $name -from $ports
    } else {
      group_path -name $name -to $ports
    }
    lappend groups $name "[llength $ports] $interface ${direction}s"
  }
}

# SRAM macros, each kind by its instance name
set macro_kinds {act_tile u_act_tile* err_tile u_err_tile* quant_rf u_quant_rf* grad_bank u_grad_bank*}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
require "SRAM macros" $macros
foreach {kind pattern} $macro_kinds {
  set names [require "$kind macros" [lsearch -all -inline -glob $macros $pattern]]
  set clock_pins {}
  set input_pins {}
  foreach pin [get_pins -of_objects [get_cells $names] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend input_pins $pin
    }
  }
  require "$kind clock pins" $clock_pins
  require "$kind input pins" $input_pins
  group_path -name into_$kind -to $input_pins
  group_path -name out_of_$kind -from $clock_pins
  lappend groups into_$kind "into [llength $names] macros $pattern, [llength $input_pins] input pins"
  lappend groups out_of_$kind "out of [llength $names] macros $pattern, from their clock pins"
}

# Clock domain crossings and resets
# The constraints bound these by set_max_delay and drop their hold checks, so no hold path is expected.
# The crossings run between the two domains' registers, which keeps ports timed on a clock out.
set dropped "none, dropped by the constraints"
foreach {from to} {apb_clk core_clk core_clk apb_clk} {
  set name cdc_[string map {_clk {}} $from]_to_[string map {_clk {}} $to]
  set launch [require "$from registers" [all_registers -clock [require "clock $from" [get_clocks $from]]]]
  set capture [require "$to registers" [all_registers -clock [require "clock $to" [get_clocks $to]]]]
  group_path -name $name -from $launch -to $capture
  lappend groups $name "crossing bound from [llength $launch] $from registers to [llength $capture] $to registers"
  dict set unchecked $name hold $dropped
}
foreach port [require "reset ports" [get_ports *_rst_n]] {
  set name reset_[string map {_rst_n {}} [get_full_name $port]]
  group_path -name $name -from $port
  lappend groups $name "from the [get_full_name $port] port"
  dict set unchecked $name hold $dropped
}

# Clock gates
set gates [require "clock gate cells" [get_cells -filter "ref_name =~ ICG*" *]]
group_path -name clock_gating -to $gates
lappend groups clock_gating "enable checks at [llength $gates] clock gate cells"

# The timer's own groups, which take every path that no group above takes
# A clock's group holds the paths that it captures, and "path delay" the bounded ones.
set clock_names [lmap clock [require clocks [all_clocks]] { get_full_name $clock }]
set timer_groups [sta::path_group_names]
foreach name $clock_names {
  if {$name ni $timer_groups} {
    fail "clock $name has no path group"
  }
}
set timer_descriptions {
  "path delay" "paths bounded by set_max_delay or set_min_delay that no group above takes"
  asynchronous "recovery and removal checks"
  "gated clock" "clock gating checks that the timer infers on plain gates"
}
set own_groups [dict keys $groups]
foreach name $timer_groups {
  if {$name in $own_groups || $name eq "unconstrained"} continue
  if {$name in $clock_names} {
    lappend groups $name "paths captured by $name that no group above takes"
  } elseif {[dict exists $timer_descriptions $name]} {
    lappend groups $name [dict get $timer_descriptions $name]
  } else {
    fail "path group '$name' is unknown to this report"
  }
}
dict set unchecked "path delay" setup "none, every bounded path is in a group above"
dict set unchecked "path delay" hold $dropped
foreach label {setup hold} {
  dict set unchecked asynchronous $label "none, no register has an asynchronous set or clear"
  dict set unchecked "gated clock" $label "none, the clock gates are kit cells, checked in clock_gating"
}

# Find the worst paths overall, and check them against the timer's own worst slack
foreach {side label} {max setup min hold} {
  set end [lindex [require "$label paths" [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]] 0]
  set slack [ps "$label slack" [get_property $end slack]]
  if {$slack != [ps "worst $label slack" [worst_slack -$side]]} {
    fail "worst $label path of $slack ps, but the timer's worst slack is [worst_slack -$side] ps"
  }
  record ${label}_ps $slack
  record ${label}_endpoint [get_full_name [get_property $end endpoint]]
  dict set overall $label [list $slack [get_full_name [get_property $end endpoint]]]
}

# Report each group
set text ""
set slacks {}
set holders {}
foreach {name description} $groups {
  append text "\nGroup $name: $description\n"
  set key [string map {" " _} $name]
  foreach {side label} {max setup min hold} {
    set found [worst $name $side]
    if {![llength $found]} {
      if {![dict exists $unchecked $name $label]} {
        fail "group $name: no $label path"
      }
      record ${key}_${label}_ps none
      append text "  $label: [dict get $unchecked $name $label]\n"
      dict set slacks $name $label none
      continue
    }
    lassign $found slack endpoint
    record ${key}_${label}_ps $slack
    record ${key}_${label}_endpoint $endpoint
    append text "  $label: $slack ps at $endpoint\n"
    dict set slacks $name $label $slack
    if {[list $slack $endpoint] eq [dict get $overall $label]} {
      dict lappend holders $label $name
    }
  }

  # Print the worst three paths each way
  # The capture swallows errors, so a report without a slack line stops the script.
  foreach {side label fields} {max setup {slew cap fanout} min hold {}} {
    if {[dict get $slacks $name $label] eq "none"} continue
    with_output_to_variable paths {
      report_checks -path_group [list $name] -path_delay $side -group_path_count 3 -sort_by_slack -fields $fields -digits 1
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $paths]} {
      fail "group $name: no $label paths printed"
    }
    append text $paths
  }
}

# List the endpoints that no constraint reaches, such as the inputs that the design leaves unread
set loose [find_timing_paths -unconstrained -path_group unconstrained -group_path_count 100000 -endpoint_path_count 1]
set loose_names [lsort -dictionary [lmap end $loose { get_full_name [get_property $end endpoint] }]]
record unconstrained_endpoints [llength $loose_names]
append text "\nUnconstrained endpoints: [llength $loose_names]\n"
foreach endpoint $loose_names {
  append text "  $endpoint\n"
}

# Expect the design's worst setup and hold paths each in some group
foreach label {setup hold} {
  if {![dict exists $holders $label]} {
    lassign [dict get $overall $label] slack endpoint
    fail "the worst $label path, $slack ps at $endpoint, is in no reported group"
  }
  record ${label}_group [join [dict get $holders $label] ,]
}
set sections [dict create "Path groups" $text]

# Sort the loop registers by array cell
set cell_pattern {^(u_mac_array\.g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_cell)\.}
set cells {}
foreach register $loop_registers {
  if {![regexp $cell_pattern [get_full_name $register] -> prefix row column]} {
    fail "loop register [get_full_name $register] is in no array cell"
  }
  dict lappend cells [list $row $column] $register
}
set rows [lsort -integer -unique [lmap key [dict keys $cells] { lindex $key 0 }]]
set columns [lsort -integer -unique [lmap key [dict keys $cells] { lindex $key 1 }]]
if {[dict size $cells] != [llength $rows] * [llength $columns]} {
  fail "array cells: [dict size $cells] found, not a full [llength $rows] x [llength $columns] array"
}
record array_cells "[llength $rows] x [llength $columns]"

# Tabulate each cell's worst loop slack
set text "\nWorst accumulate-loop setup slack (ps) of each cell, rows r and columns c\n\n"
append text [format "%6s" r\\c]
foreach column $columns {
  append text [format " %7s" $column]
}
append text \n
set worst_cell {}
foreach row $rows {
  append text [format "%6s" $row]
  foreach column $columns {
    set registers [dict get $cells [list $row $column]]
    set ends [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      fail "cell $row,$column: no accumulate-loop path"
    }
    set slack [ps "cell $row,$column loop slack" [get_property [lindex $ends 0] slack]]
    append text [format " %7s" $slack]
    if {![llength $worst_cell] || $slack < [lindex $worst_cell 0]} {
      set worst_cell [list $slack $row $column]
    }
  }
  append text \n
}
record array_loop_worst_cell "r[lindex $worst_cell 1] c[lindex $worst_cell 2] [lindex $worst_cell 0] ps"
dict set sections "Accumulate loop by cell" $text

# Return a clock pin's rising arrival as early and late in ps
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    fail "no rising core_clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Return the centre of a set of instances in um
proc centre {cells} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $cells]
  list [expr {$x / $count / $micron}] [expr {$y / $count / $micron}]
}

# Measure each cell's clock arrival and broadcast wires
set clocks_ideal [expr {$spef eq ""}]
set cell_figures {}
foreach row $rows {
  set copies [require "row $row feeder copies" [get_cells u_feeder.g_row\[$row\].row_*]]
  foreach column $columns {
    set prefix u_mac_array.g_row\[$row\].g_col\[$column\].u_cell.

    # Read the clock arrival at the accumulator registers
    set latencies {}
    set lates {}
    foreach register [require "cell $row,$column accumulators" [get_cells ${prefix}accumulator*]] {
      foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lassign [clock_arrival $pin] early late
          lappend latencies [expr {($early + $late) / 2.0}]
          lappend lates $late
        }
      }
    }
    require "cell $row,$column accumulator clock pins" $latencies
    set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set worst_late [tcl::mathfunc::max {*}$lates]

    # Sum the wire delays from the feeder copy up to the first pin inside the cell
    # Only the data pins count, since the scan chain also runs from the copies into the cells.
    set products [require "cell $row,$column product register data pins" [get_pins ${prefix}product*/D]]
    set ends [require "broadcast paths into cell $row,$column" \
      [find_timing_paths -from $copies -to $products -path_delay max -group_path_count 100 -endpoint_path_count 1]]
    set wires {}
    set sources {}
    foreach end $ends {
      set wire 0.0
      set previous ""
      set entered 0
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
          set wire [expr {$wire + $arrival - $previous}]
        }
        if {[string first $prefix [get_full_name $pin]] == 0} {
          set entered 1
          break
        }
        set previous $arrival
      }
      if {!$entered} {
        fail "broadcast path to [get_full_name [get_property $end endpoint]] never enters cell $row,$column"
      }
      lappend wires $wire
      lappend sources [get_cells -of_objects [get_property $end startpoint]]
    }
    set wire_worst [tcl::mathfunc::max {*}$wires]
    set wire_mean [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]

    # Measure from the copies that feed the cell to its multiplier
    lassign [centre $sources] source_x source_y
    lassign [centre [get_cells -of_objects $products]] cell_x cell_y
    set distance [expr {abs($cell_x - $source_x) + abs($cell_y - $source_y)}]
    dict set cell_figures [list $row $column] [list \
      [ps "cell $row,$column latency" $latency] [ps "cell $row,$column late arrival" $worst_late] \
      [ps "cell $row,$column worst wire" $wire_worst] [ps "cell $row,$column mean wire" $wire_mean] \
      [llength $wires] [format %.1f $distance]]
  }
}

# Mark the farthest quarter of the cells
set distances [lsort -real -decreasing [lmap figures [dict values $cell_figures] { lindex $figures 5 }]]
set far_limit [lindex $distances [expr {[llength $distances] / 4 - 1}]]
set far_cells {}
set text "\nClock arrival at the accumulator registers and broadcast wire delay into each cell (ps)\n"
if {$clocks_ideal} {
  append text "The clocks are ideal before the tree is built, so every arrival reads 0.\n"
}
append text "Latency is the mean over the registers of the midpoint of early and late arrival, and late_max\n"
append text "the latest late arrival. Wire delay counts the nets alone, from the row's feeder copy to the\n"
append text "first pin in the cell, on the worst path to each product register. Distance is from the copies\n"
append text "on those paths to the product registers (um, Manhattan). Far cells are the quarter farthest\n"
append text "from their copies.\n\n"
append text [format "%-5s %9s %9s %9s %9s %6s %9s  %s\n" cell latency late_max wire_max wire_mean paths distance ""]
foreach key [lsort [dict keys $cell_figures]] {
  lassign [dict get $cell_figures $key] latency late wire_worst wire_mean paths distance
  set mark ""
  if {$distance >= $far_limit} {
    set mark far
    lappend far_cells "r[lindex $key 0]c[lindex $key 1]"
  }
  append text [format "%-5s %9s %9s %9s %9s %6s %9s  %s\n" "[lindex $key 0],[lindex $key 1]" \
    $latency $late $wire_worst $wire_mean $paths $distance $mark]
}
set all_wires [lmap figures [dict values $cell_figures] { lindex $figures 2 }]
set all_lates [lmap figures [dict values $cell_figures] { lindex $figures 1 }]
record far_cells [join $far_cells ,]
record broadcast_wire_worst_ps [tcl::mathfunc::max {*}$all_wires]
record accumulator_clock_late_worst_ps [tcl::mathfunc::max {*}$all_lates]
record clocks [expr {$clocks_ideal ? "ideal" : "propagated"}]
dict set sections "Cell clocks and broadcast wires" $text

# Count SLVT cells under the array and inside the cells' bounding box
# Repair buffers are named without the hierarchy, so the box count catches those the names miss.
set micron [$block getDbUnitsPerMicron]
set x_edges {}
set y_edges {}
foreach inst [require "array cell instances" [get_cells u_mac_array.*.u_cell.*]] {
  set bounds [[$block findInst [get_full_name $inst]] getBBox]
  lappend x_edges [$bounds xMin] [$bounds xMax]
  lappend y_edges [$bounds yMin] [$bounds yMax]
}
set x_min [tcl::mathfunc::min {*}$x_edges]
set x_max [tcl::mathfunc::max {*}$x_edges]
set y_min [tcl::mathfunc::min {*}$y_edges]
set y_max [tcl::mathfunc::max {*}$y_edges]
set counts {hierarchy {0 0} box {0 0}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set slvt [string match *_SL $master]
  set places {}
  if {[string match u_mac_array.* [$inst getName]]} {
    lappend places hierarchy
  }
  set bounds [$inst getBBox]
  if {[$bounds xCenter] >= $x_min && [$bounds xCenter] <= $x_max && [$bounds yCenter] >= $y_min && [$bounds yCenter] <= $y_max} {
    lappend places box
  }
  foreach place $places {
    lassign [dict get $counts $place] total slvt_total
    dict set counts $place [list [incr total] [expr {$slvt_total + $slvt}]]
  }
}
set text "\nSLVT share of the logic cells in the array, taps and fill left out\n\n"
append text [format "Array cells' bounding box: (%.2f, %.2f) to (%.2f, %.2f) um\n\n" \
  [expr {$x_min / double($micron)}] [expr {$y_min / double($micron)}] \
  [expr {$x_max / double($micron)}] [expr {$y_max / double($micron)}]]
foreach {place label} {hierarchy "under u_mac_array" box "inside the bounding box"} {
  lassign [dict get $counts $place] total slvt_total
  if {!$total} {
    fail "no logic cells $label"
  }
  set share [format %.2f [expr {100.0 * $slvt_total / $total}]]
  append text [format "%-24s %6d instances %6d SLVT %6s%%\n" $label $total $slvt_total $share]
  record slvt_${place}_pct "$share ($slvt_total of $total)"
}
dict set sections "SLVT share in the array" $text

# Tabulate the port groups
set text "\nWorst port-path slack by interface (ps)\n\n"
append text [format "%-6s %10s %10s %10s %10s\n" interface in_setup in_hold out_setup out_hold]
foreach interface $interfaces {
  set figures {}
  foreach direction {in out} {
    foreach label {setup hold} {
      lappend figures [dict get $slacks ${interface}_$direction $label]
    }
  }
  append text [format "%-6s %10s %10s %10s %10s\n" $interface {*}$figures]
}
dict set sections "Port paths" $text

# Write the summary first, then every section
set report [open $report_file w]
puts $report "Summary\n"
puts $report [join $summary \n]
foreach title {"Path groups" "Accumulate loop by cell" "Cell clocks and broadcast wires" "SLVT share in the array" "Port paths"} {
  if {![dict exists $sections $title] || [string trim [dict get $sections $title]] eq ""} {
    close $report
    fail "section '$title' is missing"
  }
  puts $report "\n$title"
  puts $report [dict get $sections $title]
}
close $report
puts "report_paths: setup [lindex [lsearch -inline $summary {setup_ps *}] 1] ps, hold [lindex [lsearch -inline $summary {hold_ps *}] 1] ps"
