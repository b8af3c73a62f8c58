name,figure,value
kf_observer,bench_lanes,4
kf_observer,bench_latency_cycles,266
kf_observer,bench_sample_cycles,7342
kf_observer,bench_update_cycles,7086
kf_observer,cell_area_um2,2.39378e+06
kf_observer,core_area_um2,4.72959e+06
kf_observer,die_area_um2,4.80448e+06
kf_observer,excepted_endpoints,4790
kf_observer,exceptions,18
kf_observer,hold_slack_ns,0.094618
kf_observer,latency_over_bound_cycles,-34
kf_observer,max_delays_ns,16.451
kf_observer,period_ns,6.451
kf_observer,power_mw,118.132
kf_observer,setup_slack_ns,0.025199
kf_observer,synth_cells,116827
kf_observer,timed_endpoints,62497
kf_observer,update_cycles_at_8_lanes,3543
kf_observer,wire_length_um,1.01939e+07
