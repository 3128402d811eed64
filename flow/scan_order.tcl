# Scan chain order by clock leaf

# Give the scan inputs and the scan_out port that a net reaches through buffers
proc scan_hops {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master] && [[$term getMTerm] getName] eq "A"} {
      lappend found {*}[scan_hops [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Return the flops of a chain from scan_in to scan_out
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set hops [scan_hops $net]
    if {[llength $hops] != 1} {
      error "scan chain $chain: [llength $hops] scan inputs after [llength $flops] flops"
    }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends on $target"
      }
      return $flops
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
}

# Return the centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the mean centre of a list of points
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Order items by nearest neighbour from a start point, each item a name and a point
# The item named last, if given, is kept for the end.
proc nearest_order {items start {last ""}} {
  set left {}
  set tail {}
  foreach item $items {
    if {$last ne "" && [lindex $item 0] eq $last} {
      set tail [list $item]
    } else {
      lappend left $item
    }
  }
  set ordered {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $left {
      lassign [lindex $item 1] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    lappend ordered $item
    set here [lindex $item 1]
    set left [lreplace $left $best $best]
  }
  concat $ordered $tail
}

# Return the clock net that drives a clock net's driver
proc parent_net {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    foreach input {A CLK} {
      set pin [$driver findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [$pin getNet]
      }
    }
  }
  return $net
}

# Order one chain: its branches, the leaves in each branch and the flops on each leaf, each by
# nearest neighbour, with the end flop kept last
proc order_chain {flops start} {
  set end [lindex $flops end]
  set end_leaf [[$end findITerm CLK] getNet]
  set end_branch [parent_net $end_leaf]
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set branches [dict create]
  dict for {leaf members} $leaves {
    dict lappend branches [parent_net $leaf] $leaf
  }
  set branch_items {}
  dict for {branch members} $branches {
    set points {}
    foreach leaf $members {
      foreach flop [dict get $leaves $leaf] {
        lappend points [centre $flop]
      }
    }
    lappend branch_items [list $branch [mean_point $points]]
  }
  set ordered {}
  set here $start
  foreach branch_item [nearest_order $branch_items $start $end_branch] {
    set leaf_items {}
    foreach leaf [dict get $branches [lindex $branch_item 0]] {
      lappend leaf_items [list $leaf [mean_point [lmap flop [dict get $leaves $leaf] { centre $flop }]]]
    }
    foreach leaf_item [nearest_order $leaf_items $here $end_leaf] {
      set flop_items [lmap flop [dict get $leaves [lindex $leaf_item 0]] { list $flop [centre $flop] }]
      foreach flop_item [nearest_order $flop_items $here $end] {
        lappend ordered [lindex $flop_item 0]
        set here [lindex $flop_item 1]
      }
    }
  }
  return $ordered
}

# Remove the buffers that were left without loads
proc remove_unloaded {nets} {
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      set driver ""
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
      lappend next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    set nets $next
  }
}

# Stitch each chain again in its new order, keeping its flops, its head and its end
set record [open $out_dir/chains.tsv w]
puts $record "chain\tlength\tinverting\tfirst\tlast"
set order_file [open $out_dir/order.tsv w]
puts $order_file "chain\tposition\tflop"
set hops_shared 0
set hops_total 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [trace_chain $chain]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set start [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set ordered [order_chain $flops $start]
  if {[llength $ordered] != [llength $flops] || [lindex $ordered end] ne [lindex $flops end]} {
    error "scan chain $chain: the new order lost a flop or its end"
  }

  set old_nets {}
  set previous $head
  set previous_leaf ""
  set position 0
  foreach flop $ordered {
    set shift_input [$flop findITerm SI]
    if {[$shift_input getNet] ne $previous} {
      lappend old_nets [$shift_input getNet]
      $shift_input disconnect
      $shift_input connect $previous
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {$position} {
      incr hops_total
      incr hops_shared [expr {$leaf eq $previous_leaf}]
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
    puts $order_file "$chain\t$position\t[$flop getName]"
    incr position
  }
  remove_unloaded [lsort -unique $old_nets]

  # Every flop inverts, and the scan_out buffer does not
  set length [llength $ordered]
  puts $record "$chain\t$length\t[expr {$length % 2}]\t[[lindex $ordered 0] getName]\t[[lindex $ordered end] getName]"
  puts "scan chain $chain: $length flops in [llength [lsort -unique [lmap flop $ordered { [$flop findITerm CLK] getNet }]]] leaves,\
    [[lindex $ordered end] getName] last"
}
close $record
close $order_file
puts "scan chains: $hops_shared of $hops_total shift hops between flops on one clock leaf"
