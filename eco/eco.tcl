# Revision 2 on release 1.1's routed layout

set timing_corners {slow fast}
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(ECO_DIR)
set start [clock seconds]

read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Edits by name, as the plan writes them
proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Free a spare and its cluster's tie net, which the tool refuses to connect under dont_touch
proc eco_take_spare {name} {
  set inst [eco_instance $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
    }
  }
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name already exists"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {instance pin net} {
  set iterm [[eco_instance $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
}

# Apply the plan between the incremental global route's start and end
global_route -start_incremental
source $::env(ECO_EDITS)
foreach name $eco_nets {
  set net [eco_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $eco_nets] nets to route"

# Route the changed nets on the routed design
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -verbose 1
check_antennas
set markers [detailed_route_num_drvs]
puts "eco: $markers routing violations left"
if {$markers > 0} {
  error "$markers routing violations left, listed in $out_dir/route_drc.rpt"
}

# Stop if a cell came or went, since the base layers are frozen
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco: $cells_before cells before and $cells_after after"
}
puts "eco: routed in [expr {[clock seconds] - $start}] s"

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
