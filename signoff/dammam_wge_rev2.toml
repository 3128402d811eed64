# Dammam-WGE revision 2 sign-off

include = ["signoff/dammam_wge.limits.toml", "signoff/dammam_wge_common.toml",
  "signoff/dammam_wge_crossing_rev2.toml"]
name = "dammam_wge_rev2"
design = "eco/design.json"

[vars]
# The 850 MHz part, whose period file the modes read first
part = "850"

[files]
synth = "build/eco/synth/dammam_wge.v"
def = "build/eco/final/dammam_wge.def"
gds = "build/eco/final/dammam_wge.gds"

# Metal-only change on release 1.1's routed layout, whose DEF make check-release-1.1 holds to its record
[frozen]
start = "build/flow/final/dammam_wge.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "revision 2 is mapped onto release 1.1's spare cells in metal, on base layers that are taped out"

# The ECO's own targets. The plan routes 38 nets (12 new ones, and 26 whose pins it moves), and the
# router may shift a few neighbours to fit them, so a change that reroutes more than 50 nets has strayed
# beyond the plan. A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "nets_rerouted"
max = 50

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views committed for integration, equal to revision 2's, built from the committed scripts
[[rebuilt]]
committed = "views/dammam_wge.lef"
built = "build/eco/final/dammam_wge.lef"

[[rebuilt]]
committed = "views/dammam_wge_ss.lib"
built = "build/eco/final/dammam_wge_ss.lib"

[[rebuilt]]
committed = "views/dammam_wge_ff.lib"
built = "build/eco/final/dammam_wge_ff.lib"

[[rebuilt]]
committed = "views/dammam_wge_func_ss.sdc"
built = "build/eco/final/dammam_wge_func_ss.sdc"

[[rebuilt]]
committed = "views/dammam_wge_func_ff.sdc"
built = "build/eco/final/dammam_wge_func_ff.sdc"

[[rebuilt]]
committed = "views/dammam_wge_scan_ss.sdc"
built = "build/eco/final/dammam_wge_scan_ss.sdc"

[[rebuilt]]
committed = "views/dammam_wge_scan_ff.sdc"
built = "build/eco/final/dammam_wge_scan_ff.sdc"

[[rebuilt]]
committed = "views/dammam_wge_scan_ss.lib"
built = "build/eco/final/dammam_wge_scan_ss.lib"

[[rebuilt]]
committed = "views/dammam_wge_scan_ff.lib"
built = "build/eco/final/dammam_wge_scan_ff.lib"

[[rebuilt]]
committed = "views/timing/func_ss.rpt"
built = "build/eco/final/timing/func_ss.rpt"

[[rebuilt]]
committed = "views/timing/func_ff.rpt"
built = "build/eco/final/timing/func_ff.rpt"

[[rebuilt]]
committed = "views/timing/scan_ss.rpt"
built = "build/eco/final/timing/scan_ss.rpt"

[[rebuilt]]
committed = "views/timing/scan_ff.rpt"
built = "build/eco/final/timing/scan_ff.rpt"

# A bubble inside every tile must show in the throughput figures (review finding R12)
[[fault]]
patch = "tests/faults/tile_bubble.patch"
build = "make eco-sources"
fails = "bench"
