name,figure,value
gundi_evs,bench_release_to_queue_cycles,8
gundi_evs,bench_slice_cycles_per_op,2.32
gundi_evs,cell_area_um2,1.9136e+06
gundi_evs,core_area_um2,9.30561e+06
gundi_evs,die_area_um2,9.43888e+06
gundi_evs,excepted_endpoints,121142
gundi_evs,exceptions,24
gundi_evs,hold_slack_ns,0.029406
gundi_evs,max_delays_ns,33.4375
gundi_evs,period_ns,7.8125
gundi_evs,power_mw,211.063
gundi_evs,setup_slack_ns,0.034547
gundi_evs,synth_cells,75914
gundi_evs,timed_endpoints,177845
gundi_evs,wire_length_um,1.21526e+07
