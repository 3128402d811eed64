rtl/wge_clock_gate.sv
rtl/wge_sync.sv
rtl/wge_reset_sync.sv
rtl/wge_sram_256x64.sv
rtl/wge_rf_64x64.sv
rtl/wge_rf_128x64.sv
rtl/wge_mac_cell.sv
rtl/wge_mac_array.sv
rtl/wge_grad_acc.sv
rtl/wge_grad_out.sv
rtl/wge_act_in.sv
rtl/wge_err_quant.sv
rtl/wge_tile_ctrl.sv
rtl/wge_feeder.sv
rtl/wge_apb_regs.sv
rtl/dammam_wge.sv
