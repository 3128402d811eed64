# libraries: asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib, fakeram_256x64.lib, fakeregfile_64x64.lib, fakeregfile_128x64.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design dammam_wge
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 35.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name apb_clk -period 10000.0000 [get_ports {apb_clk}]
set_clock_uncertainty -setup 35.0000 apb_clk
set_clock_uncertainty -hold 8.0000 apb_clk
set_propagated_clock [get_clocks {apb_clk}]
set_clock_uncertainty -rise_from [get_clocks {apb_clk}] -rise_to [get_clocks {core_clk}]  -hold 48.0000
set_clock_uncertainty -rise_from [get_clocks {apb_clk}] -rise_to [get_clocks {core_clk}]  -setup 135.0000
set_clock_uncertainty -rise_from [get_clocks {apb_clk}] -fall_to [get_clocks {core_clk}]  -hold 48.0000
set_clock_uncertainty -rise_from [get_clocks {apb_clk}] -fall_to [get_clocks {core_clk}]  -setup 135.0000
set_clock_uncertainty -fall_from [get_clocks {apb_clk}] -rise_to [get_clocks {core_clk}]  -hold 48.0000
set_clock_uncertainty -fall_from [get_clocks {apb_clk}] -rise_to [get_clocks {core_clk}]  -setup 135.0000
set_clock_uncertainty -fall_from [get_clocks {apb_clk}] -fall_to [get_clocks {core_clk}]  -hold 48.0000
set_clock_uncertainty -fall_from [get_clocks {apb_clk}] -fall_to [get_clocks {core_clk}]  -setup 135.0000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -rise_to [get_clocks {apb_clk}]  -hold 108.0000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -rise_to [get_clocks {apb_clk}]  -setup 75.0000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -fall_to [get_clocks {apb_clk}]  -hold 108.0000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -fall_to [get_clocks {apb_clk}]  -setup 75.0000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -rise_to [get_clocks {apb_clk}]  -hold 108.0000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -rise_to [get_clocks {apb_clk}]  -setup 75.0000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -fall_to [get_clocks {apb_clk}]  -hold 108.0000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -fall_to [get_clocks {apb_clk}]  -setup 75.0000
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[0]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[100]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[100]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[101]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[101]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[102]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[102]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[103]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[103]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[104]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[104]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[105]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[105]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[106]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[106]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[107]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[107]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[108]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[108]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[109]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[109]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[10]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[110]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[110]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[111]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[111]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[112]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[112]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[113]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[113]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[114]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[114]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[115]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[115]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[116]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[116]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[117]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[117]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[118]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[118]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[119]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[119]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[11]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[120]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[120]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[121]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[121]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[122]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[122]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[123]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[123]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[124]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[124]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[125]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[125]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[126]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[126]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[127]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[127]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[12]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[13]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[14]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[15]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[16]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[17]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[18]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[19]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[1]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[20]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[21]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[22]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[23]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[24]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[25]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[26]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[27]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[28]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[29]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[2]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[30]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[31]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[32]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[33]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[34]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[35]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[36]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[37]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[38]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[39]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[3]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[40]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[41]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[42]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[43]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[44]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[45]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[46]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[47]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[48]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[49]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[4]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[50]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[51]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[52]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[53]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[54]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[55]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[56]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[57]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[58]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[59]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[5]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[60]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[61]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[62]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[63]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[64]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[64]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[65]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[65]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[66]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[66]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[67]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[67]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[68]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[68]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[69]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[69]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[6]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[70]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[70]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[71]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[71]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[72]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[72]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[73]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[73]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[74]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[74]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[75]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[75]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[76]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[76]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[77]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[77]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[78]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[78]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[79]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[79]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[7]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[80]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[80]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[81]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[81]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[82]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[82]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[83]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[84]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[84]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[85]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[85]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[86]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[86]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[87]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[87]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[88]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[88]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[89]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[89]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[8]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[90]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[90]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[91]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[91]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[92]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[92]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[93]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[93]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[94]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[94]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[95]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[95]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[96]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[96]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[97]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[97]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[98]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[98]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[99]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[99]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[9]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tlast}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tlast}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tvalid}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_penable}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_penable}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_psel}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_psel}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[0]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[0]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[1]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[1]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[2]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[2]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[3]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pstrb[3]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwrite}]
set_input_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pwrite}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_rst_n}]
set_input_delay 4000.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {apb_rst_n}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {apb_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {core_rst_n}]
set_input_delay 4000.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {core_rst_n}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[0]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[100]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[100]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[101]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[101]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[102]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[102]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[103]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[103]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[104]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[104]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[105]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[105]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[106]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[106]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[107]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[107]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[108]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[108]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[109]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[109]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[10]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[110]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[110]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[111]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[111]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[112]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[112]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[113]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[113]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[114]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[114]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[115]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[115]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[116]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[116]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[117]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[117]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[118]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[118]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[119]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[119]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[11]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[120]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[120]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[121]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[121]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[122]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[122]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[123]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[123]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[124]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[124]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[125]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[125]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[126]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[126]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[127]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[127]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[12]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[13]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[14]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[15]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[16]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[17]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[18]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[19]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[1]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[20]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[21]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[22]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[23]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[24]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[25]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[26]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[27]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[28]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[29]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[2]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[30]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[31]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[32]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[33]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[34]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[35]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[36]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[37]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[38]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[39]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[3]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[40]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[41]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[42]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[43]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[44]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[45]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[46]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[47]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[48]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[49]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[4]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[50]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[51]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[52]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[53]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[54]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[55]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[56]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[57]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[58]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[59]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[5]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[60]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[61]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[62]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[63]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[64]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[64]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[65]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[65]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[66]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[66]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[67]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[67]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[68]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[68]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[69]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[69]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[6]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[70]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[70]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[71]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[71]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[72]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[72]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[73]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[73]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[74]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[74]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[75]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[75]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[76]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[76]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[77]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[77]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[78]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[78]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[79]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[79]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[7]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[80]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[80]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[81]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[81]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[82]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[82]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[83]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[84]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[84]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[85]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[85]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[86]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[86]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[87]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[87]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[88]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[88]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[89]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[89]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[8]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[90]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[90]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[91]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[91]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[92]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[92]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[93]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[93]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[94]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[94]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[95]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[95]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[96]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[96]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[97]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[97]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[98]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[98]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[99]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[99]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[9]}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tlast}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tlast}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tvalid}]
set_input_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tready}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tready}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_en}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[1]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[2]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[3]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[4]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[5]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[6]}]
set_input_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4000.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tready}]
set_output_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {act_tready}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pready}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pready}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pslverr}]
set_output_delay 2250.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {apb_pslverr}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tready}]
set_output_delay 590.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {err_tready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[0]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[100]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[100]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[101]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[101]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[102]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[102]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[103]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[103]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[104]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[104]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[105]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[105]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[106]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[106]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[107]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[107]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[108]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[108]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[109]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[109]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[10]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[110]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[110]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[111]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[111]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[112]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[112]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[113]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[113]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[114]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[114]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[115]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[115]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[116]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[116]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[117]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[117]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[118]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[118]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[119]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[119]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[11]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[120]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[120]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[121]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[121]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[122]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[122]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[123]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[123]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[124]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[124]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[125]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[125]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[126]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[126]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[127]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[127]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[12]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[13]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[14]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[15]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[16]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[17]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[18]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[19]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[1]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[20]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[21]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[22]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[23]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[24]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[25]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[26]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[27]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[28]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[29]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[2]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[30]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[31]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[32]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[33]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[34]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[35]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[36]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[37]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[38]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[39]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[3]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[40]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[41]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[42]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[43]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[44]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[45]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[46]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[47]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[48]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[49]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[4]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[50]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[51]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[52]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[53]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[54]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[55]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[56]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[57]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[58]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[59]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[5]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[60]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[61]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[62]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[63]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[64]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[64]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[65]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[65]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[66]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[66]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[67]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[67]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[68]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[68]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[69]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[69]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[6]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[70]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[70]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[71]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[71]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[72]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[72]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[73]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[73]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[74]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[74]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[75]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[75]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[76]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[76]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[77]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[77]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[78]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[78]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[79]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[79]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[7]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[80]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[80]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[81]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[81]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[82]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[82]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[83]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[83]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[84]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[84]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[85]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[85]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[86]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[86]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[87]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[87]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[88]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[88]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[89]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[89]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[8]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[90]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[90]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[91]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[91]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[92]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[92]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[93]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[93]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[94]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[94]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[95]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[95]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[96]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[96]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[97]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[97]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[98]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[98]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[99]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[99]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[9]}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tlast}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tlast}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tvalid}]
set_output_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {grad_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[1]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[2]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[3]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[4]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[5]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[6]}]
set_output_delay 4000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_grad_acc.g_lane[1].s7_result[10]/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {apb_clk}] -min -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4000.0000 -clock [get_clocks {apb_clk}] -max -add_delay -reference_pin [get_pins {spare_control_0_free_flop_0/CLK}] [get_ports {scan_out[7]}]
group_path -name accumulate_loop\
    -from [list [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[9]}]]\
    -to [list [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[0].g_col[7].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[1].g_col[7].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[2].g_col[7].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[0].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[1].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[2].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[3].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[4].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[5].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[6].u_cell.exponent[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[10]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[11]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[12]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[13]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[14]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[15]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[16]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[17]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[18]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[19]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[20]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[21]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[22]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[23]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.accumulator[9]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[0]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[1]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[2]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[3]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[4]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[5]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[6]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[7]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[8]}]\
           [get_cells {u_mac_array.g_row[3].g_col[7].u_cell.exponent[9]}]]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {apb_clk}]\
    -through [get_ports {scan_en}]\
    -to [get_clocks {core_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {apb_clk}]\
    -through [list [get_ports {apb_rst_n}]\
           [get_ports {core_rst_n}]]\
    -to [get_clocks {core_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -through [get_ports {scan_en}]\
    -to [get_clocks {apb_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -through [list [get_ports {apb_rst_n}]\
           [get_ports {core_rst_n}]]\
    -to [get_clocks {apb_clk}] 10000.0000
set_false_path -hold\
    -from [get_clocks {apb_clk}]\
    -through [list [get_ports {apb_rst_n}]\
           [get_ports {core_rst_n}]\
           [get_ports {scan_en}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -through [list [get_ports {apb_rst_n}]\
           [get_ports {core_rst_n}]\
           [get_ports {scan_en}]]\
    -to [get_clocks {apb_clk}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {act_tready}]
set_load -pin_load 5.0000 [get_ports {apb_pready}]
set_load -pin_load 5.0000 [get_ports {apb_pslverr}]
set_load -pin_load 5.0000 [get_ports {err_tready}]
set_load -pin_load 5.0000 [get_ports {grad_tlast}]
set_load -pin_load 5.0000 [get_ports {grad_tvalid}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[31]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[30]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[29]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[28]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[27]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[26]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[25]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[24]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[23]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[22]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[21]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[20]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[19]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[18]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[17]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[16]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[15]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[14]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[13]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[12]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[11]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[10]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[9]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[8]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[7]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[6]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[5]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[4]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[3]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[2]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[1]}]
set_load -pin_load 5.0000 [get_ports {apb_prdata[0]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[127]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[126]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[125]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[124]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[123]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[122]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[121]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[120]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[119]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[118]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[117]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[116]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[115]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[114]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[113]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[112]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[111]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[110]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[109]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[108]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[107]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[106]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[105]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[104]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[103]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[102]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[101]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[100]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[99]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[98]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[97]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[96]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[95]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[94]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[93]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[92]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[91]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[90]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[89]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[88]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[87]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[86]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[85]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[84]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[83]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[82]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[81]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[80]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[79]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[78]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[77]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[76]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[75]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[74]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[73]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[72]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[71]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[70]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[69]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[68]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[67]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[66]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[65]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[64]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[63]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[62]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[61]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[60]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[59]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[58]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[57]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[56]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[55]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[54]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[53]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[52]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[51]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[50]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[49]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[48]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[47]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[46]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[45]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[44]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[43]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[42]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[41]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[40]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[39]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[38]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[37]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[36]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[35]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[34]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[33]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[32]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[31]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[30]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[29]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[28]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[27]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[26]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[25]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[24]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[23]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[22]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[21]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[20]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[19]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[18]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[17]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[16]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[15]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[14]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[13]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[12]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[11]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[10]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[9]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[8]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[7]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[6]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[5]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[4]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[3]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[2]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[1]}]
set_load -pin_load 5.0000 [get_ports {grad_tdata[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_penable}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_psel}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwrite}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {grad_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {act_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pstrb[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pstrb[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pstrb[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pstrb[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {err_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.6400 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -early 1.6000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.8500 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.6400 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_check -early 1.6000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.8500 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.6400 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -early 1.6000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -late 1.8500 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
###############################################################################
# Design Rules
###############################################################################
