# Hand-off constraints of one mode and corner

# Load the one corner, whose name also picks the constraints' macro derates
set timing_corners $::env(CORNER)
if {$timing_corners ni {slow fast}} {
  error "mode_sdc: CORNER is '$timing_corners', not slow or fast"
}
source flow/settings.tcl
source flow/load.tcl

# Read the routed design with its tree, and the mode's constraints
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Write them out with every budget tied to its reference pin
write_sdc $::env(OUT)
puts "mode_sdc: $::env(SDC) at the $timing_corners corner, $::env(OUT)"
