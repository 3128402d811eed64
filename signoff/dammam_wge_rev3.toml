# Dammam-WGE revision 3 sign-off
# Revision 3: the 950 MHz part with gated SRAM clocks, laid out anew in release 1.1's outline, with the same pins and macros

include = ["signoff/dammam_wge_rev3.limits.toml", "signoff/dammam_wge_common.toml"]
name = "dammam_wge_rev3"
design = "design_rev3.json"

[vars]
# Revision 3, whose period file (the 950 MHz part's period) the modes read first
part = "rev3"

[files]
synth = "build/flow_rev3/synth/dammam_wge.v"
def = "build/flow_rev3/final/dammam_wge.def"
gds = "build/flow_rev3/final/dammam_wge.gds"

# Hand-off views of revision 3, committed for integration and built from the committed scripts
[[rebuilt]]
committed = "views_rev3/dammam_wge.lef"
built = "build/flow_rev3/final/dammam_wge.lef"

[[rebuilt]]
committed = "views_rev3/dammam_wge_ss.lib"
built = "build/flow_rev3/final/dammam_wge_ss.lib"

[[rebuilt]]
committed = "views_rev3/dammam_wge_ff.lib"
built = "build/flow_rev3/final/dammam_wge_ff.lib"

[[rebuilt]]
committed = "views_rev3/dammam_wge_scan_ss.lib"
built = "build/flow_rev3/final/dammam_wge_scan_ss.lib"

[[rebuilt]]
committed = "views_rev3/dammam_wge_scan_ff.lib"
built = "build/flow_rev3/final/dammam_wge_scan_ff.lib"

[[rebuilt]]
committed = "views_rev3/dammam_wge_func_ss.sdc"
built = "build/flow_rev3/final/dammam_wge_func_ss.sdc"

[[rebuilt]]
committed = "views_rev3/dammam_wge_func_ff.sdc"
built = "build/flow_rev3/final/dammam_wge_func_ff.sdc"

[[rebuilt]]
committed = "views_rev3/dammam_wge_scan_ss.sdc"
built = "build/flow_rev3/final/dammam_wge_scan_ss.sdc"

[[rebuilt]]
committed = "views_rev3/dammam_wge_scan_ff.sdc"
built = "build/flow_rev3/final/dammam_wge_scan_ff.sdc"

[[rebuilt]]
committed = "views_rev3/timing/func_ss.rpt"
built = "build/flow_rev3/final/timing/func_ss.rpt"

[[rebuilt]]
committed = "views_rev3/timing/func_ff.rpt"
built = "build/flow_rev3/final/timing/func_ff.rpt"

[[rebuilt]]
committed = "views_rev3/timing/scan_ss.rpt"
built = "build/flow_rev3/final/timing/scan_ss.rpt"

[[rebuilt]]
committed = "views_rev3/timing/scan_ff.rpt"
built = "build/flow_rev3/final/timing/scan_ff.rpt"

[[rebuilt]]
committed = "views_rev3/spares.tsv"
built = "build/flow_rev3/final/spares.tsv"

[[rebuilt]]
committed = "views_rev3/spare_clusters.tsv"
built = "build/flow_rev3/final/spare_clusters.tsv"

# A bubble inside every tile must show in the throughput figures (review finding R12)
[[fault]]
patch = "tests/faults/tile_bubble.patch"
build = "make rev3-sources"
fails = "bench"

# The APB side's crossings of revision 3. An APB reset drops the request and raises a flush, which the
# core returns once its request synchronizer has seen the drop, so that no answer to the dropped request
# can complete a later access.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.flush_request", "u_apb_regs.flush_delay"]
reason = "the flush level into the core and its return into the APB side, each through a two-flop wge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_select", "u_apb_regs.request_readout", "u_apb_regs.request_clear"]
reason = "loaded at least one edge before the request rises, and never while a flush runs, so they hold from before the request rises until the core can no longer take it, a dropped request included; read only on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.answer_value"]
reason = "the answer register loads only when the core takes a request, and the next request rises only after this one's acknowledge has fallen and, after an APB reset, after the flush, so it holds until the APB side has read it"
