# Functional mode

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
# The macros have only a typical view (0.7 V, 25 C), which is scaled to each corner by the kit's own
# cells, with the 5% variation on top. scripts/macro_derate.py takes the delays from the ratios of
# buffers, inverters and flop clock-to-output, and the setup and hold times from the largest ratios
# of the flops' own setup and hold constraints. Sign-off allows no derate that makes a macro faster
# than its view and asks 10% either way on its delays, which sets the early delay at SS, the late
# delay at FF and the FF hold time, whose own factor would be 0.88. OpenSTA applies -early on a
# check to the hold time, so that derate is the hold factor.
set sram_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]

# Pick the session's corner
# Sign-off names it in SIGNOFF_CORNER, and the flow's one-corner sessions in CORNER. A session that
# names neither has read the SS Liberty alone.
set sram_corner SS
foreach name {SIGNOFF_CORNER CORNER} {
  if {[info exists ::env($name)]} {
    set sram_corner [string map {SLOW SS FAST FF TYPICAL TT} [string toupper $::env($name)]]
    break
  }
}

# Set the corner's derates
switch $sram_corner {
  SS {
    set_timing_derate -late 1.64 -cell_delay $sram_macros
    set_timing_derate -early 0.90 -cell_delay $sram_macros
    set_timing_derate -late 1.85 -cell_check $sram_macros
    set_timing_derate -early 1.60 -cell_check $sram_macros
  }
  FF {
    set_timing_derate -late 1.10 -cell_delay $sram_macros
    set_timing_derate -early 0.65 -cell_delay $sram_macros
    set_timing_derate -late 1.01 -cell_check $sram_macros
    set_timing_derate -early 1.00 -cell_check $sram_macros
  }
  TT {
    set_timing_derate -late 1.10 -cell_delay $sram_macros
    set_timing_derate -early 0.90 -cell_delay $sram_macros
    set_timing_derate -late 1.05 -cell_check $sram_macros
    set_timing_derate -early 1.05 -cell_check $sram_macros
  }
  default {
    error "no SRAM macro derates for corner $sram_corner"
  }
}

# Test controls held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Accumulate loop
# Give the array cells' C2 loop a path group of its own, so that its margin is reported apart from the
# multiply that feeds it.
set loop_registers [get_cells {u_mac_array.*.u_cell.accumulator* u_mac_array.*.u_cell.exponent*}]
group_path -name accumulate_loop -from $loop_registers -to $loop_registers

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

# Asynchronous resets
# Each reset port reaches only the first stage of its domain's reset synchronizer. The input delay of 0
# only lets the timer count that register as constrained. The bound of one cycle replaces its setup
# check, and hold is dropped, which the synchronizer covers.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Clock domain crossings
# Configuration and command levels reach wge_sync first stages and registers qualified by them.
# Bound the bits' skew to one core cycle and drop hold, which the synchronizers cover.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Requests, acknowledges and the answer register reach the APB side. The answer register holds
# still while its acknowledge is synchronized, so one core cycle of skew is enough here too.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
