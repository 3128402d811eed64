# Dammam-WGE sign-off

include = ["signoff/dammam_wge.limits.toml", "signoff/dammam_wge_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/dammam_wge.v"
def = "build/flow/final/dammam_wge.def"
gds = "build/flow/final/dammam_wge.gds"

# Hand-off views committed for integration, equal to the ones built from the committed scripts
[[rebuilt]]
committed = "views/dammam_wge.lef"
built = "build/flow/final/dammam_wge.lef"

[[rebuilt]]
committed = "views/dammam_wge_ss.lib"
built = "build/flow/final/dammam_wge_ss.lib"

[[rebuilt]]
committed = "views/dammam_wge_ff.lib"
built = "build/flow/final/dammam_wge_ff.lib"

[[rebuilt]]
committed = "views/dammam_wge_func_ss.sdc"
built = "build/flow/final/dammam_wge_func_ss.sdc"

[[rebuilt]]
committed = "views/dammam_wge_func_ff.sdc"
built = "build/flow/final/dammam_wge_func_ff.sdc"

[[rebuilt]]
committed = "views/dammam_wge_scan_ss.sdc"
built = "build/flow/final/dammam_wge_scan_ss.sdc"

[[rebuilt]]
committed = "views/dammam_wge_scan_ff.sdc"
built = "build/flow/final/dammam_wge_scan_ff.sdc"

[[rebuilt]]
committed = "views/dammam_wge_scan_ss.lib"
built = "build/flow/final/dammam_wge_scan_ss.lib"

[[rebuilt]]
committed = "views/dammam_wge_scan_ff.lib"
built = "build/flow/final/dammam_wge_scan_ff.lib"

[[rebuilt]]
committed = "views/timing/func_ss.rpt"
built = "build/flow/final/timing/func_ss.rpt"

[[rebuilt]]
committed = "views/timing/func_ff.rpt"
built = "build/flow/final/timing/func_ff.rpt"

[[rebuilt]]
committed = "views/timing/scan_ss.rpt"
built = "build/flow/final/timing/scan_ss.rpt"

[[rebuilt]]
committed = "views/timing/scan_ff.rpt"
built = "build/flow/final/timing/scan_ff.rpt"

# A bubble inside every tile must show in the throughput figures (review finding R12)
[[fault]]
patch = "tests/faults/tile_bubble.patch"
fails = "bench"

