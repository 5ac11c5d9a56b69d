name,figure,value
kyllini_sde,bench_slice_latency,5
kyllini_sde,bench_tile_cycles,16385
kyllini_sde,cell_area_um2,10738.2
kyllini_sde,core_area_um2,67282.6
kyllini_sde,die_area_um2,70147.3
kyllini_sde,excepted_endpoints,124
kyllini_sde,exceptions,34
kyllini_sde,hold_slack_ns,0.002584
kyllini_sde,max_delays_ns,0.84
kyllini_sde,period_ns,0.8417
kyllini_sde,power_mw,84.9551
kyllini_sde,setup_slack_ns,0.031635
kyllini_sde,synth_cells,51092
kyllini_sde,timed_endpoints,75890
kyllini_sde,wire_length_um,810174
kyllini_sde_b1_fix,bench_slice_latency,5
kyllini_sde_b1_fix,bench_tile_cycles,16385
kyllini_sde_b1_fix,cell_area_um2,10930.1
kyllini_sde_b1_fix,core_area_um2,67282.6
kyllini_sde_b1_fix,die_area_um2,70147.3
kyllini_sde_b1_fix,excepted_endpoints,128
kyllini_sde_b1_fix,exceptions,33
kyllini_sde_b1_fix,hold_slack_ns,0.01024
kyllini_sde_b1_fix,max_delays_ns,0.84
kyllini_sde_b1_fix,period_ns,0.8417
kyllini_sde_b1_fix,power_mw,85.6355
kyllini_sde_b1_fix,setup_slack_ns,0.021826
kyllini_sde_b1_fix,synth_cells,50997
kyllini_sde_b1_fix,timed_endpoints,93894
kyllini_sde_b1_fix,wire_length_um,825457
kyllini_sde_compact,bench_slice_latency,5
kyllini_sde_compact,bench_tile_cycles,16385
kyllini_sde_compact,cell_area_um2,10899.5
kyllini_sde_compact,core_area_um2,53815.4
kyllini_sde_compact,die_area_um2,56380.5
kyllini_sde_compact,excepted_endpoints,124
kyllini_sde_compact,exceptions,33
kyllini_sde_compact,hold_slack_ns,0.007306
kyllini_sde_compact,max_delays_ns,0.84
kyllini_sde_compact,period_ns,0.8417
kyllini_sde_compact,power_mw,85.7069
kyllini_sde_compact,setup_slack_ns,0.032348
kyllini_sde_compact,synth_cells,50943
kyllini_sde_compact,timed_endpoints,93762
kyllini_sde_compact,wire_length_um,822917
kyllini_sde_eco1,bench_slice_latency,5
kyllini_sde_eco1,bench_tile_cycles,16385
kyllini_sde_eco1,cell_area_um2,10739.6
kyllini_sde_eco1,core_area_um2,67282.6
kyllini_sde_eco1,die_area_um2,70147.3
kyllini_sde_eco1,excepted_endpoints,124
kyllini_sde_eco1,exceptions,34
kyllini_sde_eco1,hold_slack_ns,0.002768
kyllini_sde_eco1,max_delays_ns,0.84
kyllini_sde_eco1,period_ns,0.8417
kyllini_sde_eco1,power_mw,84.9562
kyllini_sde_eco1,setup_slack_ns,0.031634
kyllini_sde_eco1,synth_cells,50943
kyllini_sde_eco1,timed_endpoints,75890
kyllini_sde_eco1,wire_length_um,810637
kyllini_sde_eco2,bench_slice_latency,5
kyllini_sde_eco2,bench_tile_cycles,16385
kyllini_sde_eco2,cell_area_um2,10739.7
kyllini_sde_eco2,core_area_um2,67282.6
kyllini_sde_eco2,die_area_um2,70147.3
kyllini_sde_eco2,excepted_endpoints,124
kyllini_sde_eco2,exceptions,33
kyllini_sde_eco2,hold_slack_ns,0.002768
kyllini_sde_eco2,max_delays_ns,0.84
kyllini_sde_eco2,period_ns,0.8417
kyllini_sde_eco2,power_mw,84.9562
kyllini_sde_eco2,setup_slack_ns,0.031634
kyllini_sde_eco2,synth_cells,50943
kyllini_sde_eco2,timed_endpoints,93762
kyllini_sde_eco2,wire_length_um,810638
kyllini_sde_fast,bench_slice_latency,5
kyllini_sde_fast,bench_tile_cycles,16385
kyllini_sde_fast,cell_area_um2,10992.3
kyllini_sde_fast,core_area_um2,67282.6
kyllini_sde_fast,die_area_um2,70147.3
kyllini_sde_fast,excepted_endpoints,124
kyllini_sde_fast,exceptions,33
kyllini_sde_fast,hold_slack_ns,0.009463
kyllini_sde_fast,max_delays_ns,0.757
kyllini_sde_fast,period_ns,0.7575
kyllini_sde_fast,power_mw,92.7703
kyllini_sde_fast,setup_slack_ns,0.001913
kyllini_sde_fast,synth_cells,51937
kyllini_sde_fast,timed_endpoints,93762
kyllini_sde_fast,wire_length_um,814822
kyllini_sde_lp,bench_slice_latency,5
kyllini_sde_lp,bench_tile_cycles,16385
kyllini_sde_lp,cell_area_um2,11117.9
kyllini_sde_lp,core_area_um2,67282.6
kyllini_sde_lp,die_area_um2,70147.3
kyllini_sde_lp,excepted_endpoints,124
kyllini_sde_lp,exceptions,33
kyllini_sde_lp,hold_slack_ns,0.008961
kyllini_sde_lp,max_delays_ns,0.84
kyllini_sde_lp,period_ns,0.8417
kyllini_sde_lp,power_mw,60.8864
kyllini_sde_lp,setup_slack_ns,0.022843
kyllini_sde_lp,synth_cells,51139
kyllini_sde_lp,timed_endpoints,94161
kyllini_sde_lp,wire_length_um,828105
kyllini_sde_lp_fix,bench_slice_latency,5
kyllini_sde_lp_fix,bench_tile_cycles,16385
kyllini_sde_lp_fix,cell_area_um2,11086.1
kyllini_sde_lp_fix,core_area_um2,67282.6
kyllini_sde_lp_fix,die_area_um2,70147.3
kyllini_sde_lp_fix,excepted_endpoints,124
kyllini_sde_lp_fix,exceptions,33
kyllini_sde_lp_fix,hold_slack_ns,0.009242
kyllini_sde_lp_fix,max_delays_ns,0.84
kyllini_sde_lp_fix,period_ns,0.8417
kyllini_sde_lp_fix,power_mw,60.9582
kyllini_sde_lp_fix,setup_slack_ns,0.018744
kyllini_sde_lp_fix,synth_cells,50797
kyllini_sde_lp_fix,timed_endpoints,93986
kyllini_sde_lp_fix,wire_length_um,835365
kyllini_sde_metal,bench_slice_latency,5
kyllini_sde_metal,bench_tile_cycles,16385
kyllini_sde_metal,cell_area_um2,10830.3
kyllini_sde_metal,core_area_um2,67282.6
kyllini_sde_metal,die_area_um2,70147.3
kyllini_sde_metal,excepted_endpoints,126
kyllini_sde_metal,exceptions,33
kyllini_sde_metal,hold_slack_ns,0.002658
kyllini_sde_metal,max_delays_ns,0.84
kyllini_sde_metal,period_ns,0.8417
kyllini_sde_metal,power_mw,85.1294
kyllini_sde_metal,setup_slack_ns,0.025211
kyllini_sde_metal,synth_cells,50974
kyllini_sde_metal,timed_endpoints,94054
kyllini_sde_metal,wire_length_um,814326
kyllini_sde_spare,bench_slice_latency,5
kyllini_sde_spare,bench_tile_cycles,16385
kyllini_sde_spare,cell_area_um2,10830.3
kyllini_sde_spare,core_area_um2,67282.6
kyllini_sde_spare,die_area_um2,70147.3
kyllini_sde_spare,excepted_endpoints,124
kyllini_sde_spare,exceptions,33
kyllini_sde_spare,hold_slack_ns,0.002654
kyllini_sde_spare,max_delays_ns,0.84
kyllini_sde_spare,period_ns,0.8417
kyllini_sde_spare,power_mw,85.1285
kyllini_sde_spare,setup_slack_ns,0.025212
kyllini_sde_spare,synth_cells,50943
kyllini_sde_spare,timed_endpoints,94044
kyllini_sde_spare,wire_length_um,813465
