# Detailed routing

set timing_corners {slow fast}
source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook detail_route

# Route on the guides of global routing
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -verbose 1

# Stop on any violation that the router left, before a stage that looks clean is saved
check_antennas
set markers [detailed_route_num_drvs]
puts "detail route: $markers violations left"
if {$markers > 0} {
  error "$markers routing violations left, listed in $out_dir/route_drc.rpt"
}

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
