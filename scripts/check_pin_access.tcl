# Block pin access in a parent

source flow/settings.tcl
set block_lef $::env(BLOCK_LEF)
set work_dir $::env(WORK_DIR)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Check that every input is there before reading any
set lefs [concat [list $tech_lef] $cell_lefs [list $block_lef]]
foreach path $lefs {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
if {$failures} {
  exit 1
}
foreach lef $lefs {
  read_lef $lef
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  fail "$block_lef holds no $design_top"
  exit 1
}

# Write a parent that ties every signal pin of the block to a port of its own
set ports [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    if {[dict exists $ports $base]} {
      lassign [dict get $ports $base] direction low high
      set low [expr {min($low, $bit)}]
      set high [expr {max($high, $bit)}]
    } else {
      set low $bit
      set high $bit
    }
    dict set ports $base [list $direction $low $high]
  } else {
    dict set ports $name [list $direction]
  }
}
set names [lsort [dict keys $ports]]
set parent_top ${design_top}_parent
file mkdir $work_dir
set netlist $work_dir/$parent_top.v
set handle [open $netlist w]
puts $handle "module $parent_top ([join $names {, }]);"
foreach name $names {
  lassign [dict get $ports $name] direction low high
  if {$low eq ""} {
    puts $handle "  $direction $name;"
  } else {
    puts $handle "  $direction \[$high:$low\] $name;"
  }
}
puts $handle "  $design_top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design $parent_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the margin round the block to a whole number of track and row periods, so that the block's
# pins stay on the parent's tracks
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
proc common_multiple {a b} {
  set product [expr {$a * $b}]
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$product / $a}]
}
set period [common_multiple [$site getWidth] [$site getHeight]]
foreach layer [$tech getLayers] {
  foreach pitch [list [$layer getPitchX] [$layer getPitchY]] {
    if {[$layer getType] eq "ROUTING" && $pitch > 0} {
      set period [common_multiple $period $pitch]
    }
  }
}
set parent_margin 20.0
set margin [expr {int(ceil($parent_margin * $dbu / $period)) * $period}]

# Place the block in the middle of the parent's die
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
source $platform_dir/openRoad/make_tracks.tcl
set instance [$block findInst u_block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM
set signal_pins {}
foreach iterm [$instance getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend signal_pins $iterm
  }
}
puts "check_pin_access: parent die [expr {double($die_width) / $dbu}] x [expr {double($die_height) / $dbu}] um,\
  block at ([expr {double($margin) / $dbu}], [expr {double($margin) / $dbu}]), [llength $signal_pins] signal pins"

# Put the parent's ports on its edges, each near the pin that it feeds
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Find a way into every pin of the block
puts "check_pin_access: pin access"
if {[catch {pin_access} message]} {
  fail "pin access: $message"
}

# Route every net in detail
puts "check_pin_access: global route"
if {[catch {global_route -guide_file $work_dir/route.guide} message]} {
  fail "global route: $message"
}
puts "check_pin_access: detailed route"
set drc_report $work_dir/drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report} message]} {
  fail "detailed route: $message"
}
write_def $work_dir/$parent_top.def

# Count the violations left
set violations 0
if {![file isfile $drc_report]} {
  fail "no violation report $drc_report"
} else {
  set handle [open $drc_report]
  set report [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type:} $report]
  if {$violations == 0 && [string trim $report] ne ""} {
    fail "violation report $drc_report is not empty, but holds no violation line"
  }
}
if {$violations} {
  fail "$violations routing violations, listed in $drc_report"
}

# Check that every net has wire
set unrouted {}
foreach iterm $signal_pins {
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets unrouted, first [lindex $unrouted 0]"
}
puts "check_pin_access: [llength $signal_pins] nets, [llength $unrouted] unrouted, $violations violations"

# Check by metal and cut alone that every port reaches its block pin, and nothing else
puts "check_pin_access: connections"
set status [catch {exec python3 scripts/check_pin_routes.py --def $work_dir/$parent_top.def --tech-lef $tech_lef \
  --block-lef $block_lef 2>@ stderr} output]
puts [regsub {\nchild process exited abnormally$} $output ""]
if {$status} {
  fail "connections: the parent's routes do not join every port to its block pin alone"
}

if {$failures} {
  puts "check_pin_access: $failures failures"
  exit 1
}
puts "check_pin_access: PASS"
