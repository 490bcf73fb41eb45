name,figure,value
bpu,bench_lookup_latency_cycles,6
bpu,bench_predictions_per_kcycle,1000
bpu,cell_area_um2,9130.1
bpu,core_area_um2,27209.8
bpu,die_area_um2,28740.1
bpu,excepted_endpoints,21562
bpu,exceptions,20
bpu,hold_slack_ns,0.0099
bpu,max_delays_ns,11.25
bpu,period_ns,1.25
bpu,power_mw,54.9334
bpu,setup_slack_ns,0.047667
bpu,synth_cells,40853
bpu,timed_endpoints,56563
bpu,wire_length_um,331547
