# Flow settings

# Part
# Release 1.1 and revision 2 are the 850 MHz part and share one layout; the 950 MHz part is laid out
# apart. PART names the part, whose period file the constraints read first, and whose own settings
# stand in flow/part_PART.tcl, read after these.
if {![info exists ::env(PART)]} {
  error "settings: PART is not set, give 850, 950 or rev3"
}
set part $::env(PART)
set period_sdc constraints/period_$part.sdc
if {![file exists $period_sdc] || ![file exists flow/part_$part.tcl]} {
  error "settings: no period file or settings for part $part"
}

# Platform
set design_top dammam_wge
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set cell_gds [lmap flavor {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set layer_tech $platform_dir/KLayout/asap7.lyt

# Liberty at SS, LVT first and the macros last so that ps and fF stay the units
set liberty_files {}
foreach flavor {LVT RVT SLVT} {
  lappend liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# Liberty at FF in the same order, with the macros' typical views again
set fast_liberty_files {}
foreach flavor {LVT RVT SLVT} {
  lappend fast_liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavor}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavor}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib
}
foreach master $macro_masters {
  lappend fast_liberty_files $platform_dir/lib/NLDM/$master.lib
}

# Cells kept out of the netlist
# The weak logic cells (xp and x1p sizes) are barred. DFFHQx4, DFFLQx4 and the latches have no scan
# twin, and scan flops come in at the swap.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp2_ASAP7*
  *xp25_ASAP7*
  *xp33_ASAP7*
  *xp5_ASAP7*
  *xp75_ASAP7*
  INVxp67_ASAP7*
  NAND2xp67_ASAP7*
  NOR2xp67_ASAP7*
  AOI31xp67_ASAP7*
  OAI31xp67_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
  SDF*_ASAP7*
}
# Hold repair pads a path with one HB2xp67 to HB4xp67 delay cell where it would need a string of
# buffers, so the stages after the clock tree, which load both corners to repair hold, may use them.
# Synthesis and placement may not, since synthesis takes them for plain buffers. HB1xp67 stays barred:
# its 14 ps at FF is less than most fixes need, and with it free the repair strung 1,255 of them,
# mostly in pairs on the stream inputs (R18).
if {![info exists timing_corners] || [llength $timing_corners] < 2} {
  lappend dont_use_cells HB*xp67_ASAP7*
} else {
  lappend dont_use_cells HB1xp67_ASAP7*
}

# Floorplan
# The core outline was sized at RTL freeze for 54% starting utilization at 1.3:1, from 36,147
# synthesized cells, and stays fixed for integration. The floorplan check holds the design to both.
set core_utilization 54.0
set core_aspect 1.3
set core_width 145.908
set core_height 112.32
set core_margin 2.16
set macro_halo 2.16
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.084
# Space between neighbouring pin groups on one edge
set pin_group_gap 1.0
# The channel holds the quantizer register file with its halos and the input skid buffers.
set channel_width 24.0
# Between the bank columns there is room only for the east banks' pins to rise to M5 and M6.
set macro_gap 4.32
set tap_distance 25
set row_min_width 4.0
# Clock gates of the SRAM clock pins are fixed on the free site nearest their pin
set macro_gates_at_pins 0
set guide_density 0.5
set guide_min_width 5.4
# Cells that belong to no group stay outside the guides that they stand in
set guide_new_cells 0

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
# M8 and M9 carry no signals, so each is two thirds covered: 2 um pairs every 6 um, at the deck's
# 2 um width limit and the 1 um spacing of wide metal. A parent that reaches the M9 straps only at
# their ends feeds the middle of the die over their full half length, and at 1.6 um every 10.8 um
# that alone took 3.2% of VDD. The M9 offset centres 24 pairs on the core.
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.45}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
# Half the rows' halo, so that the core straps still reach the rails beside each macro
set macro_grid_halo 1.08
set supply_pin_layer M9

# Decap, largest first, in the array's guides and in a band beside each macro's halo. Their
# capacitance is in flow/decap_cells.tsv. Each gap keeps two sites free at both ends, so that the
# neighbours' pins stay reachable from M2.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_band 5.4
set decap_margin_sites 2

# Scan
set scan_chain_count 8
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
# Chains are walked in bands of eight rows, about the spacing of the flops in the array.
set scan_band_height 2.16
# Pin centres of the chain ends, in um, which the stitching keeps instead of placing each pair over its
# chain's strip when given
set scan_pin_positions {}
set port_buffer BUFx2_ASAP7_75t_L

# Placement
set place_density 0.62
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4

# Spare cells
# Clusters of spares go in after global placement, so that a change after tape-out can be made in
# metal alone. Each region is found from the module paths of its placed cells.
set spare_prefix spare
set spare_regions {
  feeder {u_feeder.*}
  array {u_mac_array.*}
  drain {u_grad_acc.*}
  control {u_tile_ctrl.* u_apb_regs.*}
}
set spare_clusters {feeder 6 array 15 drain 6 control 4}
# The kinds, masters and counts of each cluster (spare_mix) are set by each part
set spare_tie TIELOx1_ASAP7_75t_R
# Kinds of spare_mix whose flops take a free-running clock instead of the nearest register's
set spare_free_kinds {}
# Regions whose clusters keep to their west and east edges, with the share of cells at each edge
set spare_edge_shares {}

# Clock tree
# The tree builder sizes each buffer for its load from this list, and the root takes the largest.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Each SRAM feed drives a wire of up to 70 um to its macro.
set clock_sram_buffer BUFx12_ASAP7_75t_L
# One buffer under each row gate drives an array cell's 34 accumulator and exponent registers.
set clock_loop_buffer BUFx12_ASAP7_75t_L
# Half the 80 ps budget, which leaves room for the SRAM clock pins, the routes and the fast corner.
set clock_max_skew 40
set clock_ndr half
# Leaf clusters of at most 24 registers within 10 um keep the edge at the registers near 50 ps at SS.
# The leaf wire alone of the default clusters slows it to 100 ps, past the 60 ps allowed at TT.
set clock_cluster_size 24
set clock_cluster_diameter 10
# Leaves whose registers are reached this many ps ahead of the mean get one more buffer, where the
# paths that they launch keep this much setup slack
set clock_leaf_lead 15
set clock_lag_slack 60
set clock_lag_buffer BUFx4_ASAP7_75t_L
# Leaves reached this many ps after the mean are fed from one level nearer the root, where a part sets it
set clock_late_leaf_lead ""
# Each micron between an SRAM and the leaf that it hangs beside counts as this many ps of lateness
set clock_sram_wire_ps 0.5
# Levels up the tree that an SRAM feed may climb while its pins come later than every register, or,
# where a part sets the lead, later than the registers' mean by more than that many ps
set clock_sram_feed_levels 1
set clock_sram_feed_above ""
# Sinks that the routed wires leave more than this many ps from the registers' mean are moved by one
# stage in the timing ECO, where a part sets it
set clock_eco_lead ""

# Timing repair
# Cells that the repairs leave driving nothing are removed after them
set remove_unloaded 0
set setup_margin 10
set hold_margin 10
# The last hold repair before routing mends only what fails outright, and the ECO holds its own margin
# on the extracted routed design. The global route's wires read hold within about 1 ps of the routed
# extraction (+10.2 against +10.7 ps in R18), but its repair padded 255 endpoints under 10 ps with 841
# hold buffers there, and 80 under 5 ps with 980.
set route_hold_margin 0

# Routing
set rcx_rules $platform_dir/rcx_patterns.rules
# Pairs of layers and the share of their tracks that global routing keeps free for the router
set route_adjustments {M2-M7 0.25}
# Plain fillers in each threshold flavour, to match the implant of the cells beside them. Decap cells
# are left out because their first metal can break spacing to wires that are already routed.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# ECO
# Margins that the routed repair keeps in hand for what sign-off extraction reads differently.
# make correlation on revision 2's layout (R25) timed every endpoint on both extractions, setup at SS
# and hold at FF in both modes. At the critical endpoints (setup under 100 ps, hold under 30 ps) the
# flow's setup slack was never above sign-off's (593 endpoints in func mode, 3.3 to 15.2 ps below it),
# and its hold slack was at most 3.9 ps above (10,130 endpoints, 0.5 ps above on average). Each margin
# covers that optimism, rounded up to the next ps.
set eco_setup_margin 0
set eco_hold_margin 4

# Settings of the part, which override the ones above
source flow/part_$part.tcl
