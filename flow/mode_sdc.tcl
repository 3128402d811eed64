# Hand-off constraints of one mode

source flow/settings.tcl
source flow/load.tcl

# Read the routed design with its tree, and the mode's constraints
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write them out with every budget tied to its reference pin
write_sdc $::env(OUT)
