# Dammam-WGE 950 MHz sign-off
# Revision 2's function, laid out anew at 950 MHz in release 1.1's outline, with the same pins and macros

include = ["signoff/dammam_wge_950.limits.toml", "signoff/dammam_wge_common.toml",
  "signoff/dammam_wge_crossing_rev2.toml"]
name = "dammam_wge_950"
design = "design_950.json"

[vars]
# The 950 MHz part, whose period file the modes read first
part = "950"

[files]
synth = "build/flow_950/synth/dammam_wge.v"
def = "build/flow_950/final/dammam_wge.def"
gds = "build/flow_950/final/dammam_wge.gds"

# Hand-off views of the 950 MHz part, committed for integration and built from the committed scripts
[[rebuilt]]
committed = "views_950/dammam_wge.lef"
built = "build/flow_950/final/dammam_wge.lef"

[[rebuilt]]
committed = "views_950/dammam_wge_ss.lib"
built = "build/flow_950/final/dammam_wge_ss.lib"

[[rebuilt]]
committed = "views_950/dammam_wge_ff.lib"
built = "build/flow_950/final/dammam_wge_ff.lib"

[[rebuilt]]
committed = "views_950/dammam_wge_scan_ss.lib"
built = "build/flow_950/final/dammam_wge_scan_ss.lib"

[[rebuilt]]
committed = "views_950/dammam_wge_scan_ff.lib"
built = "build/flow_950/final/dammam_wge_scan_ff.lib"

[[rebuilt]]
committed = "views_950/dammam_wge_func_ss.sdc"
built = "build/flow_950/final/dammam_wge_func_ss.sdc"

[[rebuilt]]
committed = "views_950/dammam_wge_func_ff.sdc"
built = "build/flow_950/final/dammam_wge_func_ff.sdc"

[[rebuilt]]
committed = "views_950/dammam_wge_scan_ss.sdc"
built = "build/flow_950/final/dammam_wge_scan_ss.sdc"

[[rebuilt]]
committed = "views_950/dammam_wge_scan_ff.sdc"
built = "build/flow_950/final/dammam_wge_scan_ff.sdc"

[[rebuilt]]
committed = "views_950/timing/func_ss.rpt"
built = "build/flow_950/final/timing/func_ss.rpt"

[[rebuilt]]
committed = "views_950/timing/func_ff.rpt"
built = "build/flow_950/final/timing/func_ff.rpt"

[[rebuilt]]
committed = "views_950/timing/scan_ss.rpt"
built = "build/flow_950/final/timing/scan_ss.rpt"

[[rebuilt]]
committed = "views_950/timing/scan_ff.rpt"
built = "build/flow_950/final/timing/scan_ff.rpt"

[[rebuilt]]
committed = "views_950/spares.tsv"
built = "build/flow_950/final/spares.tsv"

[[rebuilt]]
committed = "views_950/spare_clusters.tsv"
built = "build/flow_950/final/spare_clusters.tsv"

# A bubble inside every tile must show in the throughput figures (review finding R12)
[[fault]]
patch = "tests/faults/tile_bubble.patch"
build = "make eco-sources"
fails = "bench"
