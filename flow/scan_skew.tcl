# Scan-mode crossing slack for the clock skew

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {STAGE_IN SPEF SDC CORNER OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set timing_corners $::env(CORNER)
if {$timing_corners ni {slow fast}} {
  fail "CORNER is '$timing_corners', not slow or fast"
}
foreach name {STAGE_IN SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
source flow/settings.tcl
source flow/load.tcl

set label scan_[dict get {slow ss fast ff} $timing_corners]
file mkdir $::env(OUT_DIR)
puts "scan_skew: $timing_corners corner, $::env(STAGE_IN), $::env(SPEF), $::env(SDC)"

# Format a time in ps, or stop when it is no number
proc ps {what value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$what: '$value' is no time"
  }
  format %.2f $value
}

# Read the routed design, its wires and then the constraints
# The port budgets pick their reference register from the wires loaded when the constraints are read.
if {[catch {read_db $::env(STAGE_IN)} message]} {
  fail "read_db $::env(STAGE_IN): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "read_spef $::env(SPEF): $message"
}
set ::clock_tree_built 1
if {[catch {read_constraints $::env(SDC)} message]} {
  fail "read_constraints $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
foreach clock {core_clk apb_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "the constraints define no clock $clock"
  }
}

# Return the worst crossing path of one check, timed against the clocks, and the worst bounded one
# Paths under set_max_delay -ignore_clock_latency (scan_en and the resets seen from the other clock)
# are left out of the skew. They count no clock latency and take no clock uncertainty.
proc crossing {from to side} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -group_path_count [sta::endpoint_count] -endpoint_path_count 1 -sort_by_slack]
  set timed {}
  set bounded {}
  foreach end $ends {
    set slack [ps "$from to $to slack" [get_property $end slack]]
    if {[$end is_path_delay]} {
      lappend bounded [list $slack $end]
    } else {
      lappend timed [list $slack $end]
    }
  }
  set check [dict get {max setup min hold} $side]
  if {![llength $timed]} {
    fail "no $check paths from $from to $to outside set_max_delay"
  }
  set timed [lsort -real -index 0 $timed]
  set bounded [lsort -real -index 0 $bounded]
  list [llength $timed] [lindex $timed 0] [llength $bounded] [lindex $bounded 0]
}

# Return the report of one path end, its clock uncertainty and its slack as printed
proc path_report {end side} {
  set start [get_property $end startpoint]
  if {![get_property $start is_port]} {
    set start [get_cells -of_objects $start]
  }
  with_output_to_variable text {
    report_checks -from $start -to [get_property $end endpoint] -path_delay $side -digits 2
  }
  if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> printed]} {
    fail "no slack printed for the path to [get_full_name [get_property $end endpoint]]"
  }
  set uncertainty 0.0
  if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+(?:inter-)?clock uncertainty} $text -> value]} {
    set uncertainty [expr {abs($value)}]
  }
  list $text [ps uncertainty $uncertainty] [ps "printed slack" $printed]
}

# Time every crossing twice: as the constraints give it, then with the clocks' own uncertainty alone
# The inter-clock uncertainty replaces the clocks' own, so dropping it leaves the slack that the layout
# gives before any skew is allowed.
set crossings {apb_to_core {apb_clk core_clk} core_to_apb {core_clk apb_clk}}
set results {}
set texts {}
foreach pass {sdc layout} {
  if {$pass eq "layout"} {
    foreach {name clocks} $crossings {
      lassign $clocks from to
      unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup
      unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold
    }
  }
  foreach {name clocks} $crossings {
    lassign $clocks from to
    foreach {side check} {max setup min hold} {
      lassign [crossing $from $to $side] count worst bounded_count bounded_worst
      lassign $worst slack end
      lassign [path_report $end $side] text uncertainty printed
      if {abs($printed - $slack) > 0.01} {
        fail "$name $check: the path end gives $slack ps, its report $printed ps"
      }
      dict set results $pass $name $check [list $count $slack $uncertainty \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        $bounded_count [expr {$bounded_count ? [lindex $bounded_worst 0] : "none"}]]
      append texts "\n$name $check, [expr {$pass eq "sdc" ? "as constrained" : "clocks' own uncertainty"}]\n$text"
      puts "scan_skew: $label $pass $name $check: $slack ps over $count endpoints, uncertainty $uncertainty ps"
    }
  }
}

# Write one row for each crossing and check
set file $::env(OUT_DIR)/$label.tsv
set tsv [open $file.new w]
puts $tsv "crossing\tcheck\tendpoints\tslack_ps\tuncertainty_ps\tsdc_slack_ps\tsdc_uncertainty_ps\tstartpoint\tendpoint"
set count 0
set table ""
foreach {name clocks} $crossings {
  foreach check {setup hold} {
    lassign [dict get $results layout $name $check] endpoints slack uncertainty start end
    lassign [dict get $results sdc $name $check] sdc_endpoints sdc_slack sdc_uncertainty sdc_start sdc_end \
      bounded_count bounded_slack
    if {$sdc_endpoints != $endpoints} {
      fail "$name $check: $sdc_endpoints endpoints as constrained, $endpoints with the clocks' own uncertainty"
    }
    puts $tsv [join [list $name $check $endpoints $slack $uncertainty $sdc_slack $sdc_uncertainty $start $end] \t]
    incr count
    append table [format "%-12s %-6s %9d %10s %10s %10s %10s %9d %10s\n" $name $check $endpoints $slack \
      $uncertainty $sdc_slack $sdc_uncertainty $bounded_count $bounded_slack]
  }
}
puts $tsv "# end $count"
close $tsv

# Write the readable report, and check that no section came out empty
set legend "Worst slack and uncertainty (ps) with the clocks' own uncertainty, then as constrained, and the\n"
append legend "endpoints under set_max_delay, which the skew leaves out, with their worst slack as constrained\n\n"
set header [format "%-12s %-6s %9s %10s %10s %10s %10s %9s %10s\n" crossing check endpoints slack \
  uncertainty sdc_slack sdc_uncert max_delay worst]
set sections [dict create Crossings $legend$header$table "Worst paths" $texts]
set report [open $::env(OUT_DIR)/$label.rpt w]
puts $report "Summary\n"
puts $report "mode scan\ncorner $timing_corners\ndatabase $::env(STAGE_IN)\nparasitics $::env(SPEF)\nsdc $::env(SDC)"
foreach title {Crossings "Worst paths"} {
  if {![dict exists $sections $title] || [string trim [dict get $sections $title]] eq ""} {
    close $report
    fail "section '$title' is missing"
  }
  puts $report "\n$title\n"
  puts $report [dict get $sections $title]
}
close $report
file rename -force $file.new $file
puts "scan_skew: $label written to $::env(OUT_DIR)"
