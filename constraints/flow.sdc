# Flow constraints

# Clocks
# The core clock's period comes from the part's period file, which is read first.
if {![info exists core_clk_period]} {
  error "core_clk_period is not set: read the part's period file ahead of this one"
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have only a typical view (0.7 V, 25 C), which sign-off scales to each corner by the
# kit's own cells (see the functional constraints). The flow loads SS and FF in one session, and the
# timer takes derates for the whole session rather than for each corner. Each derate therefore comes
# from the corner whose check it serves: late delays and the setup time from SS, early delays and
# the hold time from FF, so that hold repair at FF sees the FF hold time of the macros.
# The hold check at SS then takes the FF hold time (x1.00 for x1.60, 30 ps short of the 50 ps hold),
# and the setup check at FF the SS setup time (x1.85 for x1.01, 42 ps long).
set sram_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.64 -cell_delay $sram_macros
set_timing_derate -early 0.65 -cell_delay $sram_macros
set_timing_derate -late 1.85 -cell_check $sram_macros
set_timing_derate -early 1.00 -cell_check $sram_macros

# Accumulate loop
# Give the array cells' C2 loop a path group of its own, so that its margin is reported apart from the
# multiply that feeds it.
# Synthesis reads this file before the registers exist, so the group waits for the netlist.
set loop_registers [get_cells -quiet {u_mac_array.*.u_cell.accumulator* u_mac_array.*.u_cell.exponent*}]
if {[llength $loop_registers]} {
  group_path -name accumulate_loop -from $loop_registers -to $loop_registers
}

# Port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Activation stream
set act_inputs [get_ports {act_tvalid act_tdata[*] act_tlast}]
set_input_delay {*}$core_outside -max 590 $act_inputs
set_input_delay {*}$core_outside -min 0 $act_inputs
set_output_delay {*}$core_outside -max 590 [get_ports act_tready]
set_output_delay {*}$core_outside -min 0 [get_ports act_tready]

# Error stream
set err_inputs [get_ports {err_tvalid err_tdata[*] err_tlast}]
set_input_delay {*}$core_outside -max 590 $err_inputs
set_input_delay {*}$core_outside -min 0 $err_inputs
set_output_delay {*}$core_outside -max 590 [get_ports err_tready]
set_output_delay {*}$core_outside -min 0 [get_ports err_tready]

# Gradient stream
set grad_outputs [get_ports {grad_tvalid grad_tdata[*] grad_tlast}]
set_output_delay {*}$core_outside -max 470 $grad_outputs
set_output_delay {*}$core_outside -min 0 $grad_outputs
set_input_delay {*}$core_outside -max 470 [get_ports grad_tready]
set_input_delay {*}$core_outside -min 0 [get_ports grad_tready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2250 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2250 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test controls
# scan_en and test_mode get no case analysis here, unlike in the sign-off modes. The clock gates then
# pass their clocks, so shift paths behind them are timed and get hold buffers. scan_en gets the scan
# mode's earliest arrival alone, so that its tree is repaired for hold, while its setup, which the
# scan mode times at the 10 ns shift cycle, stays out of the functional repair. test_mode stays untimed.
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
# The one tester edge that launches scan_en is described once for each clock, so the pairs across
# the clocks are the same transition seen from the other domain and are left out.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Scan chain ends
# The test controller sits beside the engine like the stream sources, so the chain ends get the
# streams' 590 ps. Chain 7 holds the apb_clk registers and chains 0 to 6 the core_clk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 590 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 590 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 590 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 590 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# In functional use each reset port reaches only the first stage of its domain's reset synchronizer.
# The input delay of 0 only lets the timer count that register as constrained, and the bound of one
# cycle replaces its setup check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# With test_mode free the synchronizers' test bypass is live, so both ports reach every register as
# in the scan mode, where the tester drives them like scan_en. Their hold is timed against both
# clocks from the tester's earliest arrival, so that it is repaired. Setup at the functional periods
# would ask the bypass for one core cycle, which the scan mode never needs, so the bypass is bounded
# instead by the 6 ns that the 10 ns shift cycle leaves after the tester's 4 ns.
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports apb_rst_n]
# Synthesis reads this file before the bypass cells have their flat names, so the bound waits for
# the netlist.
set bypass_pins [get_pins -quiet {u_core_rst.u_bypass/A2 u_apb_rst.u_bypass/A2}]
if {[llength $bypass_pins]} {
  set_max_delay 6000 -ignore_clock_latency -from $reset_ports -through $bypass_pins
}
# The pairs across the clocks are the same tester edge seen from the other domain, whose hold the
# scan mode drops.
set_false_path -hold -from [get_clocks core_clk] -through $reset_ports -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -through $reset_ports -to [get_clocks core_clk]

# Clock domain crossings
# Configuration and command levels reach wge_sync first stages and registers qualified by them.
# Bound the bits' skew to one core cycle, which the synchronizers need in functional use.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Requests, acknowledges and the answer register reach the APB side. The answer register holds
# still while its acknowledge is synchronized, so one core cycle of skew is enough here too.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The scan mode times hold across the clocks at the tester's shared edge. The functional periods
# have no common edge that stands for it, so a minimum delay of 0 with both trees' latencies asks
# each crossing for the hold that one clock would.
set_min_delay 0 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_min_delay 0 -from [get_clocks core_clk] -to [get_clocks apb_clk]
