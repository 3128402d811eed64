# Scan chain stitching

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
read_constraints constraints/flow.sdc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook scan_chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach term [$net getITerms] {
    if {$source ne "" || ![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set clock_of_net($net) $source
  return $source
}

# Tell whether a clock net comes from a clock gate, through buffers and inverters
proc behind_gate {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      return [behind_gate [[$inst findITerm A] getNet]]
    }
  }
  return 0
}

# Sort the scan flops by clock
set core_flops {}
set apb_flops {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict set gated $inst [behind_gate [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -- $clock {
    core_clk { lappend core_flops $entry }
    apb_clk { lappend apb_flops $entry }
    default { error "[$inst getName] is clocked from '$clock', not a clock port" }
  }
}
puts "scan chains: [llength $core_flops] core_clk flops, [llength $apb_flops] apb_clk flops"

# Order a group of flops down its western half and back up its eastern half, in bands
# that are walked alternately west and east, so that both chain ends lie at the north edge.
proc order_flops {flops band_height} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set ordered {}
  foreach side {west east} part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$side eq "west"} {
      set band_order [lreverse $band_order]
    }
    set eastward 1
    foreach band $band_order {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      lappend ordered {*}[expr {$eastward ? $row : [lreverse $row]}]
      set eastward [expr {!$eastward}]
    }
  }
  return [lmap entry $ordered { lindex $entry 0 }]
}

# Split the core flops into equal strips from west to east, one chain each
set band_height [expr {round($scan_band_height * $dbu)}]
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set strips {}
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set strip [lrange $core_flops $first $last]
  lappend chains [order_flops $strip $band_height]
  lappend strips [list [lindex $strip 0 1] [lindex $strip end 1]]
}
lappend chains [order_flops $apb_flops $band_height]
set apb_x [lmap entry $apb_flops { lindex $entry 1 }]
lappend strips [list [tcl::mathfunc::min {*}$apb_x] [tcl::mathfunc::max {*}$apb_x]]

# End each chain on a register that the synchronized reset clears, so that scan_out is known once a
# reset has been applied in functional use, and never on a synchronizer's first stage, where scan_out
# would read it alongside the second stage. Only registers on a free clock take the reset, since the
# clock gates stay shut while it is asserted.
proc first_stage {flop} {
  regexp {\.first_stage} [$flop getName]
}

# Find each domain's synchronized reset at the bypass cell of its reset synchronizer
set reset_drivers [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *.u_bypass $name]} continue
  set prefix [string range $name 0 end-[string length u_bypass]]
  foreach {clock flops} [list core_clk $core_flops apb_clk $apb_flops] {
    foreach entry $flops {
      if {[string first $prefix [[lindex $entry 0] getName]] == 0} {
        dict lappend reset_drivers $clock $inst
        break
      }
    }
  }
}

# Mark the nets that a reset reaches through combinational cells
# Walking forward from the reset visits each net once, and a net is marked exactly when the reset
# lies in its backward cone up to registers, macros and ports.
proc reset_reach {nets} {
  set reached [dict create]
  foreach net $nets {
    dict set reached $net 1
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $reached $next]} continue
        dict set reached $next 1
        lappend nets $next
      }
    }
  }
  return $reached
}

# Collect the registers whose data cone holds their own domain's synchronized reset
set reset_flops [dict create]
foreach {clock flops} [list core_clk $core_flops apb_clk $apb_flops] {
  set drivers [dict get $reset_drivers $clock]
  set reached [reset_reach [lmap driver $drivers { [$driver findITerm Y] getNet }]]
  set count 0
  foreach entry $flops {
    set flop [lindex $entry 0]
    if {[dict get $gated $flop] || [first_stage $flop]} continue
    if {[dict exists $reached [[$flop findITerm D] getNet]]} {
      dict set reset_flops $flop 1
      incr count
    }
  }
  puts "scan chains: $clock reset from [join [lmap driver $drivers { $driver getName }] {, }],\
    $count candidate end registers"
}
proc reset_flop {flop} {
  global reset_flops
  dict exists $reset_flops $flop
}

# A strip with no such register, as inside the gated array, trades its last flop for the one of the
# nearest strip that has two or more, so that the chain lengths stay as they are.
for {set chain 0} {$chain < $scan_chain_count - 1} {incr chain} {
  if {[lsearch [lmap flop [lindex $chains $chain] { reset_flop $flop }] 1] >= 0} continue
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set donor [expr {$chain + $step}]
    if {$donor < 0 || $donor >= $scan_chain_count - 1} continue
    set found [lsearch -all [lmap flop [lindex $chains $donor] { reset_flop $flop }] 1]
    if {[llength $found] < 2} continue
    set given [lindex $found 0]
    set donor_flops [lindex $chains $donor]
    set flops [lindex $chains $chain]
    lset chains $donor [lreplace $donor_flops $given $given [lindex $flops end]]
    lset chains $chain [lreplace $flops end end [lindex $donor_flops $given]]
    puts "scan chains: chain $chain takes [[lindex $donor_flops $given] getName] from chain $donor"
    break
  }
}

# Move the last such register of each chain to its end
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set last [lsearch -all [lmap flop $flops { reset_flop $flop }] 1]
  if {![llength $last]} {
    error "FAIL chain_end: chain $chain has no register on a free clock that its domain's synchronized\
      reset clears"
  }
  set last [lindex $last end]
  lset chains $chain [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# Move each chain's ports to the north edge above its strip, on free M5 tracks
set tech [ord::get_db_tech]
set grid [$block findTrackGrid [$tech findLayer $pin_layer_vertical]]
lassign [$grid getGridPatternX 0] track_origin - track_pitch
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [[$block getDieArea] yMax]} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
proc free_track {x} {
  global track_origin track_pitch taken
  set x [expr {$track_origin + round(double($x - $track_origin) / $track_pitch) * $track_pitch}]
  while {[lsearch -exact -integer $taken $x] >= 0 || [lsearch -exact -integer $taken [expr {$x - $track_pitch}]] >= 0
         || [lsearch -exact -integer $taken [expr {$x + $track_pitch}]] >= 0} {
    incr x [expr {2 * $track_pitch}]
  }
  lappend taken $x
  return $x
}
proc move_pin {name x} {
  global block dbu pin_layer_vertical
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
  set y [expr {double([[$block getDieArea] yMax]) / $dbu}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {double($x) / $dbu}] $y] -pin_size $size \
    -force_to_die_boundary
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {[dict size $scan_pin_positions]} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      move_pin $name [expr {round([dict get $scan_pin_positions $name] * $dbu)}]
    }
    continue
  }
  lassign [lindex $strips $chain] west east
  move_pin "scan_in\[$chain\]" [free_track [expr {$west + ($east - $west) / 4}]]
  move_pin "scan_out\[$chain\]" [free_track [expr {$east - ($east - $west) / 4}]]
}

# Stitch each chain: scan_in drives the first flop, each flop's QN the next one's SI, and the last
# flop's QN the buffer that the netlist keeps for scan_out.
set record [open $out_dir/chains.tsv w]
puts $record "chain\tlength\tinverting\tfirst\tlast"
set order [open $out_dir/order.tsv w]
puts $order "chain\tposition\tflop"
set ties {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $input
  }
  set previous $input
  set position 0
  foreach flop $flops {
    set shift_input [$flop findITerm SI]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $order "$chain\t$position\t[$flop getName]"
    incr position
  }

  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no buffer to take the chain"
  }
  set buffer_input [$driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  lappend ties $tie_net

  # Every flop inverts, and the scan_out buffer does not
  set length [llength $flops]
  puts $record "$chain\t$length\t[expr {$length % 2}]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  puts "scan chain $chain: $length flops, [[lindex $flops end] getName] last"
}
close $record
close $order

# Remove the tie cells that held scan_out low
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Buffer the ports, then repair the new nets and the scan_en tree
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect
estimate_parasitics -placement
repair_design

# Legalize
join_guides
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
