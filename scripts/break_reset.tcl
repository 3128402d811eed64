# Broken netlist for the input-to-output check

source flow/settings.tcl
source flow/load.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Feed the raw core reset into the cell that drives act_tready
set reset_net [[$block findBTerm core_rst_n] getNet]
set driver [[[$block findBTerm act_tready] getNet] getFirstOutput]
set input [lindex [lsearch -all -inline -not -exact [lmap term [[$driver getInst] getITerms] {
  expr {[$term isInputSignal] ? $term : ""}
}] ""] 0]
$input disconnect
$input connect $reset_net
puts "break_reset: [[$driver getInst] getName]/[[$input getMTerm] getName] now on core_rst_n"

write_db $::env(OUT)
