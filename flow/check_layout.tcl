# Layout checks

source flow/settings.tcl
source flow/load.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Macros: inside the core, on the placement grid, apart, and turned as planned
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
finding macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  finding macro_inside_core $inside "$name at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  finding macro_on_grid $on_grid $name
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  finding macro_fixed $placed "$name [$inst getPlacementStatus]"
  # Tiles and the register file face east into the channel, gradient banks face west
  set wanted [expr {[string match u_grad_bank* $name] ? "R0" : "MY"}]
  finding macro_orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient], wanted $wanted"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding macro_overlap 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each grid joined
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
}
finding supply_pins [expr {$open_pins == 0}] "$open_pins supply pins without a net"
# Before legalization the cells are off the rails, so only the grid's own shapes are checked.
set grid_only [expr {$::env(LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_only} message]}]
  finding power_grid_$net $ok [expr {$ok ? "connected" : $message}]
}

close $report
if {$failures} {
  error "$failures placement checks failed"
}
