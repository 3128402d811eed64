# Clock tree and timing repair

set timing_corners {slow fast}
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
read_constraints constraints/flow.sdc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook clock_tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock nets while the tree is built, and hang them on the register
# tree afterwards, so that they are balanced with the registers rather than on a macro tree of their own.
# A pin behind its own clock gate keeps the gate's short wire, and the gate's clock input is taken off
# in its place. Each entry keeps the macro pin whose arrival is measured.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
      set probe [$inst getName]/[[$term getMTerm] getName]
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set term [[$driver getInst] findITerm CLK]
        }
      }
      dict lappend macro_clocks $inst [list $term [$term getNet] $probe]
      $term disconnect
    }
  }
}
puts "clock tree: [dict size $macro_clocks] SRAM macros taken off the clock nets"

# Give each array cell's accumulate loop a buffer of its own under the row's gate, so that the
# tree builder clusters the loop registers of one cell under one parent
set loop_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_mac_array\.g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_cell\.(accumulator|exponent)} \
      [string map {\\ {}} [$inst getName]] -> row column]} {
    dict lappend loop_registers "$row $column" $inst
  }
}
if {![dict size $loop_registers]} {
  error "no accumulator or exponent registers in the array"
}
dict for {cell registers} $loop_registers {
  lassign $cell row column
  insert_buffer -buffer_cell $clock_loop_buffer -load_pins [lmap inst $registers { get_pins [$inst getName]/CLK }] \
    -buffer_name clkbuf_loop_r${row}c${column} -net_name clknet_loop_r${row}c${column}
}
puts "clock tree: [dict size $loop_registers] array cells with a loop buffer"
join_guides
detailed_placement

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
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
  if {![string match BUF* [[$inst getMaster] getName]]} continue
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] clkbuf_sram_$name]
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
join_guides
detailed_placement
estimate_parasitics -placement

# Feed an SRAM from one level nearer the root where its pins come later than every register of
# its clock, since the wire to a far macro can outweigh a buffer stage, and again up to the part's
# number of levels. A part may instead bound the pins at a lead above the registers' mean.
set register_bound [dict create]
foreach clock {core_clk apb_clk} {
  set latest 0
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set found [arrival $pin]
    if {$found eq ""} continue
    set total [expr {$total + [lindex $found 1]}]
    incr count
    if {[lindex $found 1] > $latest} {
      set latest [lindex $found 1]
    }
  }
  if {$clock_sram_feed_above ne "" && $count} {
    dict set register_bound $clock [expr {$total / $count + $clock_sram_feed_above}]
  } else {
    dict set register_bound $clock $latest
  }
}
set bound_name [expr {$clock_sram_feed_above eq "" ? "the latest register" : "the registers' bound"}]
for {set level 1} {$level <= $clock_sram_feed_levels} {incr level} {
  dict for {macro pins} $macro_clocks {
    set buffer [$block findInst clkbuf_sram_[string map {. _} [$macro getName]]]
    set found [arrival [get_pins [lindex $pins 0 2]]]
    lassign $found clock time
    if {$found eq "" || $time <= [dict get $register_bound $clock]} continue
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach term [$feed getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    puts [format "clock tree: %s at %.1f ps, after %s at %.1f ps, fed %d level%s up" \
      [$macro getName] $time $bound_name [dict get $register_bound $clock] $level [expr {$level > 1 ? "s" : ""}]]
  }
  estimate_parasitics -placement
}

# Measure each leaf: the buffer or clock gate that drives registers, with its input pin, its clock
# and the mean arrival at its registers
proc measure_leaves {} {
  global block
  set leaves {}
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
    set registers {}
    set leaf_times {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} {
        set found [arrival [get_pins [[$term getInst] getName]/CLK]]
        if {$found ne ""} {
          lassign $found clock time
          lappend registers [$term getInst]
          lappend leaf_times $time
          dict lappend times $clock $time
        }
      }
    }
    if {[llength $leaf_times]} {
      lappend leaves [list $inst $input $clock [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}] $registers]
    }
  }
  list $leaves $times
}

# Return the worst setup slack of the paths that a set of registers launch
proc launch_slack {registers} {
  set worst ""
  foreach register $registers {
    set slack [get_property [get_pins [$register getName]/QN] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Return the worst setup slack of the paths that a set of registers capture
proc capture_slack {registers} {
  set worst ""
  foreach register $registers {
    set slack [get_property [get_pins [$register getName]/D] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Delay the leaves that are reached well ahead of their clock's mean by one buffer more, in front
# of the buffer or clock gate that drives them, but only where the paths that their registers
# launch can spare the later launch. The early leaves are mostly ungated ones of the control
# registers, which the builder leaves a stage short of the gated array branches.
# Registers that capture from the stream and APB inputs stay early too. Their inputs may change at the
# mean clock arrival, so every picosecond of lag there costs a hold buffer on each input bit.
set input_registers [dict create]
set port_inputs [get_ports {act_t* err_t* grad_tready apb_p*}]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  dict set input_registers [get_full_name [get_cells -of_objects $pin]] 1
}
puts "clock tree: [dict size $input_registers] registers capture from the stream and APB inputs"
lassign [measure_leaves] leaves times
set means [dict map {clock values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
set delayed 0
set kept 0
set kept_for_inputs 0
foreach leaf $leaves {
  lassign $leaf inst input clock time registers
  if {$time >= [dict get $means $clock] - $clock_leaf_lead} continue
  set slack [launch_slack $registers]
  if {$slack ne "" && $slack < $clock_lag_slack} {
    incr kept
    continue
  }
  if {[llength [lmap register $registers { if {[dict exists $input_registers [$register getName]]} { set register } else continue }]]} {
    incr kept_for_inputs
    continue
  }
  insert_buffer -buffer_cell $clock_lag_buffer -load_pins [get_pins [$inst getName]/$input] \
    -buffer_name clkbuf_lag -net_name clknet_lag
  incr delayed
}
dict for {clock values} $times {
  puts [format "clock tree: %s registers at %.1f to %.1f ps, mean %.1f" $clock \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $means $clock]]
}
puts "clock tree: $delayed early leaves delayed, $kept left early for their launch slack, $kept_for_inputs for their inputs' hold"

# Feed the leaves that are reached well after their clock's mean from one level nearer the root, past
# the buffer that drives them, where a part sets the lead and where the paths into their registers can
# spare the earlier capture. A clock gate is never passed: a leaf behind a gate moves the gate's clock
# input up instead.
proc clock_driver {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
if {$clock_late_leaf_lead ne ""} {
  set climbed 0
  set kept_late 0
  set moved [dict create]
  foreach leaf $leaves {
    lassign $leaf inst input clock time registers
    if {$time <= [dict get $means $clock] + $clock_late_leaf_lead} continue
    if {[string match clkbuf_loop_* [$inst getName]]} continue
    set term [$inst findITerm $input]
    set driver [clock_driver $term]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set term [$driver findITerm CLK]
      set driver [clock_driver $term]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set moved_name [[$term getInst] getName]/[[$term getMTerm] getName]
    if {[dict exists $moved $moved_name]} continue
    set slack [capture_slack $registers]
    if {$slack ne "" && $slack < $clock_lag_slack} {
      incr kept_late
      continue
    }
    $term disconnect
    $term connect [[$driver findITerm A] getNet]
    dict set moved $moved_name 1
    incr climbed
  }
  puts "clock tree: $climbed late leaves fed one level up, $kept_late left late for their capture slack"
}
join_guides
detailed_placement

# Keep the hand-placed clock buffers through the repairs
set_dont_touch [get_cells {clkbuf_sram_* clkbuf_loop_* clkbuf_lag*}]

# Order the scan chains by clock leaf, now that the leaves are known
source flow/scan_order.tcl

# Time with the tree: the port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_unloaded_cells
join_guides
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
