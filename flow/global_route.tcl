# Global routing

set timing_corners {slow fast}
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
run_hook global_route

# Route and report the congestion
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed estimates and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair antennas with metal bridges, since the kit has no diode cell
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min

write_guides $out_dir/$design_top.guide
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
