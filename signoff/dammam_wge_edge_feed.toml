# Dammam-WGE static drop with the supplies fed at the strap ends
# The same layout as the sign-off configuration, with only the feed points changed: each M9 strap is
# fed at its north and south ends alone, as where the parent's grid lands only at the block's edges.
# Run it by itself for the static drop (--only ir); the sign-off configuration is the one that judges.

include = "signoff/dammam_wge.limits.toml"
name = "dammam_wge-edge-feed"
design = "design.json"

[files]
synth = "build/flow/synth/dammam_wge.v"
def = "build/flow/final/dammam_wge.def"
gds = "build/flow/final/dammam_wge.gds"

[power]
sources.VDD = [
  ["M9", 6.16, 2.96], ["M9", 6.16, 113.68],
  ["M9", 16.96, 2.96], ["M9", 16.96, 113.68],
  ["M9", 27.76, 2.96], ["M9", 27.76, 113.68],
  ["M9", 38.56, 2.96], ["M9", 38.56, 113.68],
  ["M9", 49.36, 2.96], ["M9", 49.36, 113.68],
  ["M9", 60.16, 2.96], ["M9", 60.16, 113.68],
  ["M9", 70.96, 2.96], ["M9", 70.96, 113.68],
  ["M9", 81.76, 2.96], ["M9", 81.76, 113.68],
  ["M9", 92.56, 2.96], ["M9", 92.56, 113.68],
  ["M9", 103.36, 2.96], ["M9", 103.36, 113.68],
  ["M9", 114.16, 2.96], ["M9", 114.16, 113.68],
  ["M9", 124.96, 2.96], ["M9", 124.96, 113.68],
  ["M9", 135.76, 2.96], ["M9", 135.76, 113.68],
  ["M9", 146.56, 2.96], ["M9", 146.56, 113.68],
]
sources.VSS = [
  ["M9", 3.56, 2.96], ["M9", 3.56, 113.68],
  ["M9", 14.36, 2.96], ["M9", 14.36, 113.68],
  ["M9", 25.16, 2.96], ["M9", 25.16, 113.68],
  ["M9", 35.96, 2.96], ["M9", 35.96, 113.68],
  ["M9", 46.76, 2.96], ["M9", 46.76, 113.68],
  ["M9", 57.56, 2.96], ["M9", 57.56, 113.68],
  ["M9", 68.36, 2.96], ["M9", 68.36, 113.68],
  ["M9", 79.16, 2.96], ["M9", 79.16, 113.68],
  ["M9", 89.96, 2.96], ["M9", 89.96, 113.68],
  ["M9", 100.76, 2.96], ["M9", 100.76, 113.68],
  ["M9", 111.56, 2.96], ["M9", 111.56, 113.68],
  ["M9", 122.36, 2.96], ["M9", 122.36, 113.68],
  ["M9", 133.16, 2.96], ["M9", 133.16, 113.68],
  ["M9", 143.96, 2.96], ["M9", 143.96, 113.68],
]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
