# Clock tree and timing repair

set timing_corners {slow fast}
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
read_sdc constraints/flow.sdc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook clock_tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock nets while the tree is built, and hang them on the register
# tree afterwards, so that they are balanced with the registers rather than on a macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
      dict lappend macro_clocks $inst [list $term [$term getNet]]
      $term disconnect
    }
  }
}
puts "clock tree: [dict size $macro_clocks] SRAM macros taken off the clock nets"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr
report_cts -out_file $out_dir/cts.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the clock and its rising arrival at a register clock pin at SS, midway between early and late
proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 2 $pin }
  if {[regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return ""
}

# Delay the leaves that the tree builder left early by one more buffer each, in front of the buffer
# or clock gate that drives their registers. The gated branches have one stage more than the free
# ones, and the builder does not even that out by itself.
set leaf_arrivals {}
set times [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set input A
    set output Y
  } elseif {[string match ICG* $master]} {
    set input CLK
    set output GCLK
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set leaf_times {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      set found [arrival [get_pins [[$term getInst] getName]/CLK]]
      if {$found ne ""} {
        lassign $found clock time
        lappend leaf_times $time
        dict lappend times $clock $time
      }
    }
  }
  if {[llength $leaf_times]} {
    lappend leaf_arrivals [list $inst $input $clock [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]]
  }
}
set means [dict map {clock values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
set delayed 0
foreach leaf $leaf_arrivals {
  lassign $leaf inst input clock time
  if {$time < [dict get $means $clock] - $clock_leaf_lead} {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/$input] \
      -buffer_name clkbuf_lag -net_name clknet_lag
    incr delayed
  }
}
dict for {clock values} $times {
  puts [format "clock tree: %s registers at %.1f to %.1f ps, mean %.1f" $clock \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $means $clock]]
}
puts "clock tree: $delayed early leaves delayed"
detailed_placement

# Find the leaf buffers of the ungated trees, which reach their clock port through buffers alone,
# with that port's net and the mean arrival at their registers
proc ungated_root {net} {
  if {[llength [$net getBTerms]]} {
    return $net
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return ""
      }
      return [ungated_root [[$driver findITerm A] getNet]]
    }
  }
  return ""
}
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set root [ungated_root [[$inst findITerm A] getNet]]
  if {$root eq ""} continue
  set leaf_times {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      lappend leaf_times [lindex [arrival [get_pins [[$term getInst] getName]/CLK]] 1]
    }
  }
  if {[llength $leaf_times]} {
    set box [$inst getBBox]
    lappend leaves [list $inst $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]]
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the ungated tree to hang the SRAM clock pins on"
}
puts "clock tree: [llength $leaves] leaf buffers on the ungated tree"

# Hang each SRAM on the register tree: a new buffer beside a leaf buffer, driven from the same net,
# puts the pins at the registers' depth. The SRAM's own load and wire make it later than the leaf's
# registers, so the leaf is picked by its arrival as well as by its distance. The buffer stands by
# the leaf rather than by the SRAM, so that the long wire hangs on its own output.
dict for {macro pins} $macro_clocks {
  set pin_box [[lindex $pins 0 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set chosen ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf inst root x y time
    if {$root ne [lindex $pins 0 1]} continue
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {$time + $clock_sram_wire_ps * $distance}]
    if {$chosen eq "" || $cost < $best} {
      set chosen $inst
      set chosen_distance $distance
      set chosen_time $time
      set best $cost
    }
  }
  if {$chosen eq ""} {
    error "no leaf buffer of the ungated [[lindex $pins 0 1] getName] tree for [$macro getName]"
  }
  set feed [[$chosen findITerm A] getNet]
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$chosen getMaster] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  set leaf_box [$chosen getBBox]
  $buffer setLocation [$leaf_box xMax] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s hangs beside %s, %.1f um away, its registers at %.1f ps" \
    [$macro getName] [$chosen getName] $chosen_distance $chosen_time]
}
global_connect
detailed_placement
# Keep the hand-placed clock buffers through the repairs
set_dont_touch [get_cells {clkbuf_sram_* clkbuf_lag*}]

# Time with the tree: the port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
