# Scan shift mode

# Clocks
# The tester shifts both domains at 100 MHz from the same edge, so the two clocks have one waveform
# and are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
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

# Test mode held on for the whole test
set_case_analysis 1 [get_ports test_mode]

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
# The tester's own pins take 4 ns of the 10 ns shift cycle, which leaves the chain ends 6 ns.
# Chain 7 holds the apb_clk registers and chains 0 to 6 the core_clk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable
# The tester drives scan_en like the chain ends, within 4 ns of the 10 ns cycle, so the switch between
# shift and capture is timed to every scan flop and clock gate. Each domain's registers see it against
# their own clock.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
# The one tester edge that launches scan_en is described once for each clock. The pairs across the
# clocks are the same transition seen from the other domain, so they are bounded by the shift cycle
# alone and their hold is dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Resets
# test_mode bypasses the synchronizers, so each reset port reaches every register of its domain, and
# core_rst_n also the APB side's core-reset synchronizer. The tester drives both like scan_en, within
# 4 ns of the shift cycle, so that they are timed to every register against each clock.
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set_input_delay {*}$core_outside -max 4000 $reset_ports
set_input_delay {*}$core_outside -min 0 $reset_ports
set_input_delay {*}$apb_outside -max 4000 -add_delay $reset_ports
set_input_delay {*}$apb_outside -min 0 -add_delay $reset_ports
# As for scan_en, the one tester edge that launches a reset is described once for each clock. The
# pairs across the clocks are the same transition seen from the other domain, so they are bounded by
# the shift cycle alone and their hold is dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through $reset_ports -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -through $reset_ports -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -through $reset_ports -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -through $reset_ports -to [get_clocks core_clk]

# Clock domain crossings
# With test_mode at 1 the registers on both sides of every crossing are scan flops on the tester's
# one shift clock, so the paths between core_clk and apb_clk are timed for setup and hold like paths
# within a clock.

# Skew between the clock pins
# The chip may deliver core_clk up to 40 ps after apb_clk or up to 100 ps before it. On sign-off's
# extraction the routed crossings of revision 2 allow 50.8 ps and 112.2 ps at FF, and those of release
# 1.1 allow 55.5 ps and 112.1 ps (make scan-skew, R28). Those of the 950 MHz part allow 57.1 ps and
# 118.1 ps at FF (make PART=950 scan-skew, R37). The flow's extraction reads hold up to 3.9 ps
# more optimistically than sign-off's at the critical endpoints (R25, make correlation). A late core_clk
# takes hold from the paths into core_clk and setup from the paths back, and an early one the other two
# checks. The timer puts an inter-clock uncertainty in place of the clocks' own, so each value below is
# the skew plus 35 ps or 8 ps.
set core_clk_late 40
set core_clk_early 100
set_clock_uncertainty -from [get_clocks apb_clk] -to [get_clocks core_clk] -hold [expr {8 + $core_clk_late}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks apb_clk] -setup [expr {35 + $core_clk_late}]
set_clock_uncertainty -from [get_clocks apb_clk] -to [get_clocks core_clk] -setup [expr {35 + $core_clk_early}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks apb_clk] -hold [expr {8 + $core_clk_early}]
