# Extraction correlation

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {STAGE_IN SDC MODE CORNER EXTRACTION SPEF OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set timing_corners $::env(CORNER)
set mode $::env(MODE)
if {$timing_corners ni {slow fast}} {
  fail "CORNER is '$timing_corners', not slow or fast"
}
if {$mode ni {func scan}} {
  fail "MODE is '$mode', not func or scan"
}
foreach name {STAGE_IN SDC SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
source flow/settings.tcl
source flow/load.tcl

# Setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $timing_corners]
set check [dict get {max setup min hold} $side]
set label ${mode}_[dict get {slow ss fast ff} $timing_corners]
file mkdir $::env(OUT_DIR)
set extraction $::env(EXTRACTION)
set spef $::env(SPEF)
puts "correlate: $mode mode, $timing_corners corner, $check, $extraction extraction $spef"

# List the nets that a SPEF annotates, by the names in the database
proc spef_nets {spef} {
  set names {}
  set nets {}
  foreach line [split [exec grep -E {^\*(D_NET|[0-9]+) } $spef] \n] {
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
      dict set nets [string map {\\ {}} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]] 1
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index net]} {
      dict set names $index $net
    }
  }
  return $nets
}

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
  format %.2f $value
}

# Read the routed design
if {[catch {read_db $::env(STAGE_IN)} message]} {
  fail "read_db $::env(STAGE_IN): $message"
}
set block [ord::get_db_block]

# Check that the SPEF covers every net with a load
# A net that the file leaves out would be timed without its wires, and the comparison would not show it.
set annotated [spef_nets $spef]
set missing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads && ![dict exists $annotated [string map {\\ {}} [$net getName]]]} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  fail "$spef lacks [llength $missing] loaded nets, such as [lrange $missing 0 4]"
}

# Read the wires ahead of the constraints
# The port budgets are tied to a reference register when the constraints are read, and the choice
# follows the parasitics loaded at that moment, so each extraction gets a session of its own.
if {[catch {read_spef $spef} message]} {
  fail "read_spef $spef: $message"
}
set ::clock_tree_built 1
if {[catch {read_constraints $::env(SDC)} message]} {
  fail "read_constraints $::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# Define the path groups of the routed reports, in the same order
set loop_registers [require "accumulator and exponent registers" \
  [get_cells {u_mac_array.*.u_cell.accumulator* u_mac_array.*.u_cell.exponent*}]]
if {![sta::is_path_group_name accumulate_loop]} {
  group_path -name accumulate_loop -from $loop_registers -to $loop_registers
}
group_path -name multiply -to [require "product registers" [get_cells u_mac_array.*.u_cell.product*]]

set interfaces {act err grad apb}
if {$mode eq "scan"} {
  lappend interfaces scan
}
foreach interface $interfaces {
  set patterns [expr {$interface eq "scan" ? {scan_in* scan_out*} : "${interface}_*"}]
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
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach {kind pattern} {act_tile u_act_tile* err_tile u_err_tile* quant_rf u_quant_rf* grad_bank u_grad_bank*} {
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
  group_path -name into_$kind -to [require "$kind input pins" $input_pins]
  group_path -name out_of_$kind -from [require "$kind clock pins" $clock_pins]
}

foreach {from to} {apb_clk core_clk core_clk apb_clk} {
  set name cdc_[string map {_clk {}} $from]_to_[string map {_clk {}} $to]
  group_path -name $name -from [require "$from registers" [all_registers -clock [get_clocks $from]]] \
    -to [require "$to registers" [all_registers -clock [get_clocks $to]]]
}
foreach port [require "reset ports" [get_ports *_rst_n]] {
  group_path -name reset_[string map {_rst_n {}} [get_full_name $port]] -from $port
}
group_path -name clock_gating -to [require "clock gate cells" [get_cells -filter "ref_name =~ ICG*" *]]

# Write every endpoint that the constraints time
set file $::env(OUT_DIR)/${label}_$extraction.tsv
set tsv [open $file.new w]
puts $tsv "endpoint\tslack_ps"
set count 0
set worst ""
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || abs($slack) > 1e20} continue
  set slack [ps "[get_full_name $pin] slack" $slack]
  puts $tsv "[get_full_name $pin]\t$slack"
  incr count
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $tsv "# end $count"
close $tsv
if {!$count} {
  fail "$extraction: no timed endpoint"
}
set timer_worst [ps "worst $check slack" [worst_slack -$side]]
if {abs($worst - $timer_worst) > 0.01} {
  fail "$extraction: worst endpoint at $worst ps, but the timer's worst slack is $timer_worst ps"
}
file rename -force $file.new $file

# Write the worst path of each group
# The timer's own groups with a space in the name (gated clock, path delay) can't be named to the
# path query, so they are left out. The clock gates and the bounded crossings have groups above.
set file $::env(OUT_DIR)/${label}_${extraction}_groups.tsv
set tsv [open $file.new w]
puts $tsv "group\tslack_ps\tstartpoint\tendpoint"
set groups 0
set group_names [lsearch -all -inline -not [sta::path_group_names] "* *"]
foreach group $group_names {
  set ends [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $tsv "$group\tnone\t\t"
    continue
  }
  set end [lindex $ends 0]
  puts $tsv [join [list $group [ps "$group slack" [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
  incr groups
}
puts $tsv "# end [llength $group_names]"
close $tsv
if {!$groups} {
  fail "$extraction: no group has a $check path"
}
file rename -force $file.new $file
puts "correlate: $label $extraction, $count endpoints, worst $check $worst ps, $groups groups with paths"
