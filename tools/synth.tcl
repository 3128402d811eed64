# Synthesis with gatesyn

source flow/settings.tcl
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the libraries
foreach file $liberty_files {
  read_liberty $file
}
set_dont_use $dont_use_cells

# Read the RTL
read_rtl -top $design_top {*}$::env(RTL_FILES)

# Keep every register by name and polarity for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n apb_rst_n}

# Keep module paths in the flat cell names, which the placement guides select by
set_keep_hierarchy -all -across

# Keep the reset synchronizers as written, so that the kit-cell AND-OR of their test bypass
# lets functional mode's case analysis cut the raw reset off at the synchronizer
set_dont_touch [get_cells {u_core_rst u_apb_rst}]

# Read the flow constraints after the part's period file. read_sdc sees copies of the script's
# scalar variables, so the period file is sourced into the script itself.
source $period_sdc
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, the always-enabled ones too
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [string match ICG* [get_name $master]]} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

# Build and write
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
