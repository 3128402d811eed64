# Flow settings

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

# Cells kept out of the netlist
# DFFHQx4, DFFLQx4 and the latches have no scan twin, and scan flops come in at the swap.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
  SDF*_ASAP7*
}

# Floorplan
set core_utilization 54.0
set core_aspect 1.3
set core_margin 2.16
set macro_halo 2.16
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The channel holds the quantizer register file with its halos and the input skid buffers.
set channel_width 24.0
# Between the bank columns there is room only for the east banks' pins to rise to M5 and M6.
set macro_gap 4.32
set tap_distance 25
set row_min_width 4.0
set guide_density 0.5
set guide_min_width 5.4

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
# Half the rows' halo, so that the core straps still reach the rails beside each macro
set macro_grid_halo 1.08
set supply_pin_layer M9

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
set scan_exempt_masters {DFFASRHQNx1}

# Placement
set place_density 0.62
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
