name,figure,value
dammam_wge,bench_macs_per_cycle,32
dammam_wge,bench_tile_cycles,272
dammam_wge,cell_area_um2,5492.59
dammam_wge,core_area_um2,16388.4
dammam_wge,die_area_um2,17522.6
dammam_wge,excepted_endpoints,12244
dammam_wge,exceptions,19
dammam_wge,hold_slack_ns,0.010099
dammam_wge,max_delays_ns,16.176
dammam_wge,period_ns,1.176
dammam_wge,power_mw,65.7052
dammam_wge,setup_slack_ns,0.05064
dammam_wge,synth_cells,35035
dammam_wge,timed_endpoints,30162
dammam_wge,wire_length_um,275159
dammam_wge_950,bench_macs_per_cycle,32
dammam_wge_950,bench_tile_cycles,272
dammam_wge_950,cell_area_um2,5561.66
dammam_wge_950,core_area_um2,16388.4
dammam_wge_950,die_area_um2,17522.6
dammam_wge_950,excepted_endpoints,12250
dammam_wge_950,exceptions,19
dammam_wge_950,hold_slack_ns,0.006926
dammam_wge_950,max_delays_ns,16.052
dammam_wge_950,period_ns,1.052
dammam_wge_950,power_mw,71.1692
dammam_wge_950,setup_slack_ns,0.047375
dammam_wge_950,synth_cells,36019
dammam_wge_950,timed_endpoints,30167
dammam_wge_950,wire_length_um,282584
dammam_wge_rev2,bench_macs_per_cycle,32
dammam_wge_rev2,bench_tile_cycles,272
dammam_wge_rev2,cell_area_um2,5492.59
dammam_wge_rev2,core_area_um2,16388.4
dammam_wge_rev2,die_area_um2,17522.6
dammam_wge_rev2,excepted_endpoints,12250
dammam_wge_rev2,exceptions,19
dammam_wge_rev2,hold_slack_ns,0.010099
dammam_wge_rev2,max_delays_ns,16.176
dammam_wge_rev2,period_ns,1.176
dammam_wge_rev2,power_mw,65.7054
dammam_wge_rev2,setup_slack_ns,0.050644
dammam_wge_rev2,synth_cells,35290
dammam_wge_rev2,timed_endpoints,30167
dammam_wge_rev2,wire_length_um,275641
dammam_wge_rev3,bench_macs_per_cycle,32
dammam_wge_rev3,bench_tile_cycles,272
dammam_wge_rev3,cell_area_um2,5556.22
dammam_wge_rev3,core_area_um2,16388.4
dammam_wge_rev3,die_area_um2,17522.6
dammam_wge_rev3,excepted_endpoints,12304
dammam_wge_rev3,exceptions,19
dammam_wge_rev3,hold_slack_ns,0.004451
dammam_wge_rev3,max_delays_ns,16.052
dammam_wge_rev3,period_ns,1.052
dammam_wge_rev3,power_mw,46.6584
dammam_wge_rev3,setup_slack_ns,0.033673
dammam_wge_rev3,synth_cells,36560
dammam_wge_rev3,timed_endpoints,30254
dammam_wge_rev3,wire_length_um,271765
