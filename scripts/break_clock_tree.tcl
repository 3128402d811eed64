# Broken clock tree for the check tests

source flow/settings.tcl
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]

# Pick a scan flop behind grad_tvalid
set target ""
foreach pin [get_fanin -to [get_ports grad_tvalid] -startpoints_only] {
  if {![get_property $pin is_port] && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set target [get_full_name $pin]
    break
  }
}
if {$target eq ""} {
  error "no scan flop behind grad_tvalid"
}

# Drop every signal wire. Extraction refuses a layout with unrouted nets, so the check then
# times the broken tree from placement estimates.
foreach each [$block getNets] {
  if {[$each getWire] ne "NULL"} {
    odb::dbWire_destroy [$each getWire]
  }
}

# Put a number of buffers in series ahead of a register's clock pin
proc delay_clock {target count name} {
  global block
  set slash [string last / $target]
  set cell_name [string range $target 0 [expr {$slash - 1}]]
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $cell_name} {
      set inst $candidate
      break
    }
  }
  if {$inst eq ""} {
    error "no instance $cell_name in the database"
  }
  set term [$inst findITerm [string range $target [expr {$slash + 1}] end]]
  set net [$term getNet]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$inst getLocation] x y
  $term disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master ${name}_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$i]
    [$buffer findITerm Y] connect $net
  }
  $term connect $net
  puts "break_clock_tree: $count buffers ahead of $target"
}
delay_clock $target 8 clock_delay

# Delay one accumulator of an array cell against the rest of its loop
set loop_target ""
set loop_cell {u_mac_array.g_row\[3\].g_col\[3\].u_cell.accumulator\[1\]*}
foreach pin [get_pins -of_objects [get_cells $loop_cell] -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    set loop_target [get_full_name $pin]
  }
}
if {$loop_target eq ""} {
  error "no clock pin on $loop_cell"
}
delay_clock $loop_target 2 loop_delay

write_db $::env(OUT)
