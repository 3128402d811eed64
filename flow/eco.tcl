# Timing ECO on the routed design

set timing_corners {slow fast}
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook eco

# Extract the routed wires and count what misses at either corner. Slack below the ECO margins, which
# cover how much sign-off's extraction reads worse, counts as a miss.
proc extract_and_count {spef} {
  global rcx_rules eco_setup_margin eco_hold_margin
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  set misses [dict create \
    setup [expr {[worst_slack -max] < $eco_setup_margin}] \
    hold [expr {[worst_slack -min] < $eco_hold_margin}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, $misses"
  return $misses
}
set misses [extract_and_count $out_dir/routed.spef]

# Remove the plain fillers by name. The tool's own filler removal takes the decap cells too, and the
# refill puts back plain fillers alone.
proc remove_fillers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::filler_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fillers removed"
}

# Route the nets changed since the incremental session began
proc route_changes {} {
  global signal_layer_bottom signal_layer_top out_dir
  global_route -end_incremental
  detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $out_dir/route_drc.rpt
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    error "$markers routing violations left after the ECO, listed in $out_dir/route_drc.rpt"
  }
}

# Even out the clock tree on the routed wires, where a part sets a lead. The placement's wires can put an
# SRAM pin or a leaf tens of ps from where the routing does, so a sink that the routing leaves more than
# the lead from the registers' mean moves by one stage. An early SRAM gate or leaf gets one buffer more
# in front of it, and a late one takes its clock from one level nearer the root, where the setup slack of
# the paths that the move shortens allows. Leaves that capture from the inputs stay early for their hold.
set filled 1
if {$clock_eco_lead ne ""} {
  source flow/clock_moves.tcl
  if {[llength $clock_moves]} {
    remove_fillers
    set filled 0
    global_route -start_incremental
    apply_clock_moves $clock_moves
    join_guides
    detailed_placement
    route_changes
    set misses [extract_and_count $out_dir/clock.spef]
  }
}

# Repair on the extracted wires, then route the changed nets and fill again
if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
  if {$filled} {
    remove_fillers
    set filled 0
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  join_guides
  detailed_placement
  route_changes
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set misses [extract_and_count $out_dir/repaired.spef]
  if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
    puts "eco: misses remain after the repair, $misses"
  }
} else {
  puts "eco: nothing to repair"
  if {!$filled} {
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
  }
}

report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
