# Dammam-WGE sign-off settings shared by every part and revision

# Static drop, fed where the parent's grid lands on the M9 pins: three points along each strap,
# about 50 um apart
[power]
sources.VDD = [
  ["M9", 7.61, 8.4], ["M9", 7.61, 58.2], ["M9", 7.61, 108.0],
  ["M9", 13.61, 8.4], ["M9", 13.61, 58.2], ["M9", 13.61, 108.0],
  ["M9", 19.61, 8.4], ["M9", 19.61, 58.2], ["M9", 19.61, 108.0],
  ["M9", 25.61, 8.4], ["M9", 25.61, 58.2], ["M9", 25.61, 108.0],
  ["M9", 31.61, 8.4], ["M9", 31.61, 58.2], ["M9", 31.61, 108.0],
  ["M9", 37.61, 8.4], ["M9", 37.61, 58.2], ["M9", 37.61, 108.0],
  ["M9", 43.61, 8.4], ["M9", 43.61, 58.2], ["M9", 43.61, 108.0],
  ["M9", 49.61, 8.4], ["M9", 49.61, 58.2], ["M9", 49.61, 108.0],
  ["M9", 55.61, 8.4], ["M9", 55.61, 58.2], ["M9", 55.61, 108.0],
  ["M9", 61.61, 8.4], ["M9", 61.61, 58.2], ["M9", 61.61, 108.0],
  ["M9", 67.61, 8.4], ["M9", 67.61, 58.2], ["M9", 67.61, 108.0],
  ["M9", 73.61, 8.4], ["M9", 73.61, 58.2], ["M9", 73.61, 108.0],
  ["M9", 79.61, 8.4], ["M9", 79.61, 58.2], ["M9", 79.61, 108.0],
  ["M9", 85.61, 8.4], ["M9", 85.61, 58.2], ["M9", 85.61, 108.0],
  ["M9", 91.61, 8.4], ["M9", 91.61, 58.2], ["M9", 91.61, 108.0],
  ["M9", 97.61, 8.4], ["M9", 97.61, 58.2], ["M9", 97.61, 108.0],
  ["M9", 103.61, 8.4], ["M9", 103.61, 58.2], ["M9", 103.61, 108.0],
  ["M9", 109.61, 8.4], ["M9", 109.61, 58.2], ["M9", 109.61, 108.0],
  ["M9", 115.61, 8.4], ["M9", 115.61, 58.2], ["M9", 115.61, 108.0],
  ["M9", 121.61, 8.4], ["M9", 121.61, 58.2], ["M9", 121.61, 108.0],
  ["M9", 127.61, 8.4], ["M9", 127.61, 58.2], ["M9", 127.61, 108.0],
  ["M9", 133.61, 8.4], ["M9", 133.61, 58.2], ["M9", 133.61, 108.0],
  ["M9", 139.61, 8.4], ["M9", 139.61, 58.2], ["M9", 139.61, 108.0],
  ["M9", 145.61, 8.4], ["M9", 145.61, 58.2], ["M9", 145.61, 108.0],
]
sources.VSS = [
  ["M9", 4.61, 8.4], ["M9", 4.61, 58.2], ["M9", 4.61, 108.0],
  ["M9", 10.61, 8.4], ["M9", 10.61, 58.2], ["M9", 10.61, 108.0],
  ["M9", 16.61, 8.4], ["M9", 16.61, 58.2], ["M9", 16.61, 108.0],
  ["M9", 22.61, 8.4], ["M9", 22.61, 58.2], ["M9", 22.61, 108.0],
  ["M9", 28.61, 8.4], ["M9", 28.61, 58.2], ["M9", 28.61, 108.0],
  ["M9", 34.61, 8.4], ["M9", 34.61, 58.2], ["M9", 34.61, 108.0],
  ["M9", 40.61, 8.4], ["M9", 40.61, 58.2], ["M9", 40.61, 108.0],
  ["M9", 46.61, 8.4], ["M9", 46.61, 58.2], ["M9", 46.61, 108.0],
  ["M9", 52.61, 8.4], ["M9", 52.61, 58.2], ["M9", 52.61, 108.0],
  ["M9", 58.61, 8.4], ["M9", 58.61, 58.2], ["M9", 58.61, 108.0],
  ["M9", 64.61, 8.4], ["M9", 64.61, 58.2], ["M9", 64.61, 108.0],
  ["M9", 70.61, 8.4], ["M9", 70.61, 58.2], ["M9", 70.61, 108.0],
  ["M9", 76.61, 8.4], ["M9", 76.61, 58.2], ["M9", 76.61, 108.0],
  ["M9", 82.61, 8.4], ["M9", 82.61, 58.2], ["M9", 82.61, 108.0],
  ["M9", 88.61, 8.4], ["M9", 88.61, 58.2], ["M9", 88.61, 108.0],
  ["M9", 94.61, 8.4], ["M9", 94.61, 58.2], ["M9", 94.61, 108.0],
  ["M9", 100.61, 8.4], ["M9", 100.61, 58.2], ["M9", 100.61, 108.0],
  ["M9", 106.61, 8.4], ["M9", 106.61, 58.2], ["M9", 106.61, 108.0],
  ["M9", 112.61, 8.4], ["M9", 112.61, 58.2], ["M9", 112.61, 108.0],
  ["M9", 118.61, 8.4], ["M9", 118.61, 58.2], ["M9", 118.61, 108.0],
  ["M9", 124.61, 8.4], ["M9", 124.61, 58.2], ["M9", 124.61, 108.0],
  ["M9", 130.61, 8.4], ["M9", 130.61, 58.2], ["M9", 130.61, 108.0],
  ["M9", 136.61, 8.4], ["M9", 136.61, 58.2], ["M9", 136.61, 108.0],
  ["M9", 142.61, 8.4], ["M9", 142.61, 58.2], ["M9", 142.61, 108.0],
]

# Input bits that the specification leaves unused
[[allow]]
what = "unread_input"
names = [
  "act_tdata[78]", "act_tdata[79]", "act_tdata[80]", "act_tdata[81]", "act_tdata[82]",
  "act_tdata[83]", "act_tdata[84]", "act_tdata[85]", "act_tdata[86]", "act_tdata[87]",
  "act_tdata[88]", "act_tdata[89]", "act_tdata[90]", "act_tdata[91]", "act_tdata[92]",
  "act_tdata[93]", "act_tdata[94]", "act_tdata[95]", "act_tdata[96]", "act_tdata[97]",
  "act_tdata[98]", "act_tdata[99]", "act_tdata[100]", "act_tdata[101]", "act_tdata[102]",
  "act_tdata[103]", "act_tdata[104]", "act_tdata[105]", "act_tdata[106]", "act_tdata[107]",
  "act_tdata[108]", "act_tdata[109]", "act_tdata[110]", "act_tdata[111]", "act_tdata[112]",
  "act_tdata[113]", "act_tdata[114]", "act_tdata[115]", "act_tdata[116]", "act_tdata[117]",
  "act_tdata[118]", "act_tdata[119]", "act_tdata[120]", "act_tdata[121]", "act_tdata[122]",
  "act_tdata[123]", "act_tdata[124]", "act_tdata[125]", "act_tdata[126]", "act_tdata[127]",
]
reason = "Dammam-WGE interface, Activation stream: bits 127 to 78 of a beat are ignored"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
]
reason = "Dammam-WGE interface, Registers: a write of CONTROL or COMMAND uses bits 1 and 0 alone, under apb_pstrb[0]"

# Modes, each read after the part's period file, which the configuration names by its part
[[mode]]
name = "func"
sdc = ["constraints/period_$part.sdc", "constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/period_$part.sdc", "constraints/scan.sdc"]

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each port reset reaches only its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["scan"]
reason = "test_mode bypasses the reset synchronizers, so that each reset port drives its domain's registers directly during test, and core_rst_n also the APB side's core-reset synchronizer. The tester drives both within 4 ns of the shift cycle, and the scan constraints time them to every register against both clocks"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.control_enable"]
reason = "request level and enable level, each through a two-flop wge_sync into the core"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.refusal", "u_core_rst.second_stage"]
reason = "the two acknowledge levels and the core's reset state, each through a two-flop wge_sync into the APB side"

# The request's qualifiers and the answer register are qualified crossings, which each part's
# configuration lists, since the APB reset's handling of the request differs between revisions

# Scan, stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Port budgets that the specification leaves to the project
# The functional ports keep their functional budgets while the chains shift.
[[timing.port]]
name = "act_*"
modes = ["scan"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "err_*"
modes = ["scan"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "grad_*"
modes = ["scan"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "apb_p*"
modes = ["scan"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# The chain ends get the streams' budget in functional mode and 4 ns of the tester's 10 ns shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_in*"
modes = ["scan"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan"]
output_ns = [0.0, 4.0]

# The tester drives scan_en and both resets like the chain ends, and holds test_mode for the whole test.
[[timing.port]]
name = "scan_en"
modes = ["scan"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "core_rst_n"
modes = ["scan"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_rst_n"
modes = ["scan"]
input_ns = [0.0, 4.0]

# Coverage holes with no legal input behind them
[[coverage.exclude]]
module = "wge_apb_regs"
text = ["if (apb_penable) begin"]
reason = "the completion state is entered only in a transfer's setup or access phase, and an APB requester holds apb_penable high from the transfer's second cycle until apb_pready, so the arm that waits for it only guards against a requester that breaks the protocol"
