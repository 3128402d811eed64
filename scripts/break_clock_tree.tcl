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

# Find its instance and clock pin in the database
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

# Drop every signal wire. Extraction refuses a layout with unrouted nets, so the check then
# times the broken tree from placement estimates.
foreach each [$block getNets] {
  if {[$each getWire] ne "NULL"} {
    odb::dbWire_destroy [$each getWire]
  }
}

# Put eight buffers in series ahead of its clock pin
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$inst getLocation] x y
$term disconnect
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master clock_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$i]
  [$buffer findITerm Y] connect $net
}
$term connect $net
puts "break_clock_tree: eight buffers ahead of $target"

write_db $::env(OUT)
