name,figure,value
kyllini_sde,bench_slice_latency,5
kyllini_sde,bench_tile_cycles,16385
kyllini_sde,cell_area_um2,11238.7
kyllini_sde,core_area_um2,67326.9
kyllini_sde,die_area_um2,71639.8
kyllini_sde,excepted_endpoints,124
kyllini_sde,exceptions,34
kyllini_sde,hold_slack_ns,0.009775
kyllini_sde,max_delays_ns,0.84
kyllini_sde,period_ns,0.8417
kyllini_sde,power_mw,85.779
kyllini_sde,setup_slack_ns,0.030584
kyllini_sde,synth_cells,51272
kyllini_sde,timed_endpoints,75994
kyllini_sde,wire_length_um,829121
