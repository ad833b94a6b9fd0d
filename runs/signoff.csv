name,figure,value
gundi_evs,bench_all_slices_cycles_per_op,2.33
gundi_evs,bench_noc_paused_percent,52.8
gundi_evs,bench_release_to_queue_cycles,8
gundi_evs,bench_slice_cycles_per_op,2.41
gundi_evs,bench_starve_falls,356
gundi_evs,cell_area_um2,1.94657e+06
gundi_evs,core_area_um2,9.30818e+06
gundi_evs,die_area_um2,9.44147e+06
gundi_evs,excepted_endpoints,121148
gundi_evs,exceptions,24
gundi_evs,hold_slack_ns,0.025773
gundi_evs,max_delays_ns,33.4375
gundi_evs,period_ns,7.8125
gundi_evs,power_mw,208.881
gundi_evs,setup_slack_ns,0.07157
gundi_evs,synth_cells,76463
gundi_evs,timed_endpoints,177845
gundi_evs,wire_length_um,1.25243e+07
