# Filler cells

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
run_hook fill

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
