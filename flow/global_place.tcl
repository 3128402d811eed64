# Global placement

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
read_constraints constraints/flow.sdc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
run_hook global_place

# Place for timing
global_placement -timing_driven -density $place_density

# Repair slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
