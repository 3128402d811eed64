# Dammam-WGE static drop with the supplies fed at the strap ends
# The same layout as the sign-off configuration, with only the feed points changed: each M9 strap is
# fed at its north and south ends alone, on the die edge, as where the parent's grid lands only at the
# block's edges.
# Run it by itself for the static drop (--only ir); the sign-off configuration is the one that judges.

# Revision 2's layout is read with -D layout=build/eco -D design=eco/design.json, and a 950 MHz part's with
# its own layout, design file and limits.

include = "$limits"
name = "dammam_wge-edge-feed"
design = "$design"

[vars]
limits = "signoff/dammam_wge.limits.toml"
layout = "build/flow"
design = "design.json"

[files]
synth = "$layout/synth/dammam_wge.v"
def = "$layout/final/dammam_wge.def"
gds = "$layout/final/dammam_wge.gds"

[power]
sources.VDD = [
  ["M9", 7.61, 0.8], ["M9", 7.61, 115.84],
  ["M9", 13.61, 0.8], ["M9", 13.61, 115.84],
  ["M9", 19.61, 0.8], ["M9", 19.61, 115.84],
  ["M9", 25.61, 0.8], ["M9", 25.61, 115.84],
  ["M9", 31.61, 0.8], ["M9", 31.61, 115.84],
  ["M9", 37.61, 0.8], ["M9", 37.61, 115.84],
  ["M9", 43.61, 0.8], ["M9", 43.61, 115.84],
  ["M9", 49.61, 0.8], ["M9", 49.61, 115.84],
  ["M9", 55.61, 0.8], ["M9", 55.61, 115.84],
  ["M9", 61.61, 0.8], ["M9", 61.61, 115.84],
  ["M9", 67.61, 0.8], ["M9", 67.61, 115.84],
  ["M9", 73.61, 0.8], ["M9", 73.61, 115.84],
  ["M9", 79.61, 0.8], ["M9", 79.61, 115.84],
  ["M9", 85.61, 0.8], ["M9", 85.61, 115.84],
  ["M9", 91.61, 0.8], ["M9", 91.61, 115.84],
  ["M9", 97.61, 0.8], ["M9", 97.61, 115.84],
  ["M9", 103.61, 0.8], ["M9", 103.61, 115.84],
  ["M9", 109.61, 0.8], ["M9", 109.61, 115.84],
  ["M9", 115.61, 0.8], ["M9", 115.61, 115.84],
  ["M9", 121.61, 0.8], ["M9", 121.61, 115.84],
  ["M9", 127.61, 0.8], ["M9", 127.61, 115.84],
  ["M9", 133.61, 0.8], ["M9", 133.61, 115.84],
  ["M9", 139.61, 0.8], ["M9", 139.61, 115.84],
  ["M9", 145.61, 0.8], ["M9", 145.61, 115.84],
]
sources.VSS = [
  ["M9", 4.61, 0.8], ["M9", 4.61, 115.84],
  ["M9", 10.61, 0.8], ["M9", 10.61, 115.84],
  ["M9", 16.61, 0.8], ["M9", 16.61, 115.84],
  ["M9", 22.61, 0.8], ["M9", 22.61, 115.84],
  ["M9", 28.61, 0.8], ["M9", 28.61, 115.84],
  ["M9", 34.61, 0.8], ["M9", 34.61, 115.84],
  ["M9", 40.61, 0.8], ["M9", 40.61, 115.84],
  ["M9", 46.61, 0.8], ["M9", 46.61, 115.84],
  ["M9", 52.61, 0.8], ["M9", 52.61, 115.84],
  ["M9", 58.61, 0.8], ["M9", 58.61, 115.84],
  ["M9", 64.61, 0.8], ["M9", 64.61, 115.84],
  ["M9", 70.61, 0.8], ["M9", 70.61, 115.84],
  ["M9", 76.61, 0.8], ["M9", 76.61, 115.84],
  ["M9", 82.61, 0.8], ["M9", 82.61, 115.84],
  ["M9", 88.61, 0.8], ["M9", 88.61, 115.84],
  ["M9", 94.61, 0.8], ["M9", 94.61, 115.84],
  ["M9", 100.61, 0.8], ["M9", 100.61, 115.84],
  ["M9", 106.61, 0.8], ["M9", 106.61, 115.84],
  ["M9", 112.61, 0.8], ["M9", 112.61, 115.84],
  ["M9", 118.61, 0.8], ["M9", 118.61, 115.84],
  ["M9", 124.61, 0.8], ["M9", 124.61, 115.84],
  ["M9", 130.61, 0.8], ["M9", 130.61, 115.84],
  ["M9", 136.61, 0.8], ["M9", 136.61, 115.84],
  ["M9", 142.61, 0.8], ["M9", 142.61, 115.84],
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
