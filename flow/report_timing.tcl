# Placed timing report

source flow/settings.tcl
source flow/load.tcl
set mode $::env(MODE)
set report_file $::env(REPORT)

read_db $::env(STAGE_IN)
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
estimate_parasitics -placement

# Write the worst slacks and paths
set report [open $report_file w]
puts $report "mode $mode"
puts $report "sdc $::env(SDC)"
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report_file
report_checks -path_delay max -format end -group_path_count 30 -sort_by_slack -digits 1 >> $report_file
