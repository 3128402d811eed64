# Dammam-WGE sign-off

include = ["signoff/dammam_wge.limits.toml", "signoff/dammam_wge_common.toml",
  "signoff/dammam_wge_crossing_rev2.toml"]
design = "design.json"

[vars]
# The 850 MHz part, whose period file the modes read first
part = "850"

[files]
synth = "build/flow/synth/dammam_wge.v"
def = "build/flow/final/dammam_wge.def"
gds = "build/flow/final/dammam_wge.gds"

# A bubble inside every tile must show in the throughput figures (review finding R12)
[[fault]]
patch = "tests/faults/tile_bubble.patch"
fails = "bench"

