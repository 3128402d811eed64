# Dammam-WGE 950 MHz sign-off
# Revision 2's function, laid out anew at 950 MHz in release 1.1's outline, with the same pins and macros

include = ["signoff/dammam_wge_950.limits.toml", "signoff/dammam_wge_common.toml"]
name = "dammam_wge_950"
design = "design_950.json"

[vars]
# The 950 MHz part, whose period file the modes read first
part = "950"

[files]
synth = "build/flow_950/synth/dammam_wge.v"
def = "build/flow_950/final/dammam_wge.def"
gds = "build/flow_950/final/dammam_wge.gds"

# A bubble inside every tile must show in the throughput figures (review finding R12)
[[fault]]
patch = "tests/faults/tile_bubble.patch"
build = "make eco-sources"
fails = "bench"
