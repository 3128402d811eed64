# Constraint checks

source flow/settings.tcl
source flow/load.tcl

read_db $::env(STAGE_IN)
set sdc $::env(SDC)
set report [open $::env(REPORT) w]
set failures 0

# Record one finding
proc finding {check ok detail} {
  global report failures
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts $report "$verdict $check: $detail"
  puts "$verdict $check: $detail"
}

# Read the constraints, taking any warning as a failure
utl::redirectStringBegin
set failed [catch {read_constraints $sdc} message]
set text [utl::redirectStringEnd]
set warnings [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|Warning|Error}]
if {$failed} {
  lappend warnings $message
}
finding sdc_clean [expr {[llength $warnings] == 0}] "$sdc: [llength $warnings] warnings [join [lrange $warnings 0 4] {; }]"

# Find unconstrained endpoints
if {$::env(CHECK_ENDPOINTS)} {
  estimate_parasitics -placement
  utl::redirectStringBegin
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set logged [utl::redirectStringEnd]
  set lines [lsearch -all -inline -regexp [split "$text\n$logged" \n] {\S}]
  finding unconstrained_endpoints [expr {[llength $lines] == 0}] "$sdc: [llength $lines] lines from check_setup [join [lrange $lines 0 4] {; }]"

  # Find inputs that reach an output without a register between them
  # Clear and preset arcs count here, because a reset that changes an output between clock edges
  # lands anywhere in the neighbour's sampling window, and the timer ignores those arcs by default.
  set sta_preset_clear_arcs_enabled 1
  set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 1 -unconstrained]
  set pairs [lmap path_end $through {
    format "%s to %s" [get_full_name [lindex [[$path_end path] pins] end]] [get_full_name [$path_end pin]]
  }]
  set sta_preset_clear_arcs_enabled 0
  finding input_to_output [expr {[llength $pairs] == 0}] "$sdc: [llength $pairs] paths [join [lrange $pairs 0 4] {; }]"
}

close $report
if {$failures} {
  error "$failures constraint checks failed"
}
