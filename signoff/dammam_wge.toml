# Dammam-WGE sign-off

include = "signoff/dammam_wge.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dammam_wge.v"
def = "build/flow/final/dammam_wge.def"
gds = "build/flow/final/dammam_wge.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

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
reason = "test_mode bypasses the reset synchronizers, so that the ports drive every reset while the chains shift"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.control_enable"]
reason = "request level and enable level, each through a two-flop wge_sync into the core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_select", "u_apb_regs.request_readout", "u_apb_regs.request_clear"]
reason = "held from before the request rises until its acknowledge falls, and read only on the synchronized request"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_core_rst.second_stage"]
reason = "acknowledge level and the core's reset state, each through a two-flop wge_sync into the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.answer_value", "u_apb_regs.answer_error"]
reason = "the answer register loads only when it takes a request and holds until the acknowledge has crossed"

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
