name,figure,value
bpu,bench_lookup_latency_cycles,6
bpu,bench_predictions_per_kcycle,1000
bpu,cell_area_um2,9625.26
bpu,core_area_um2,27209.8
bpu,die_area_um2,28740.1
bpu,excepted_endpoints,72980
bpu,exceptions,29
bpu,hold_slack_ns,0.008976
bpu,max_delays_ns,11.25
bpu,period_ns,1.25
bpu,power_mw,52.9094
bpu,setup_slack_ns,0.183354
bpu,synth_cells,40368
bpu,timed_endpoints,100620
bpu,wire_length_um,370233
bpu-eco,bench_lookup_latency_cycles,6
bpu-eco,bench_predictions_per_kcycle,1000
bpu-eco,cell_area_um2,9529.88
bpu-eco,core_area_um2,27209.8
bpu-eco,die_area_um2,28740.1
bpu-eco,excepted_endpoints,21574
bpu-eco,exceptions,20
bpu-eco,hold_slack_ns,0.009322
bpu-eco,max_delays_ns,11.25
bpu-eco,period_ns,1.25
bpu-eco,power_mw,54.8815
bpu-eco,setup_slack_ns,0.141943
bpu-eco,synth_cells,41627
bpu-eco,timed_endpoints,56711
bpu-eco,wire_length_um,379134
bpu_1000,bench_lookup_latency_cycles,6
bpu_1000,bench_predictions_per_kcycle,1000
bpu_1000,cell_area_um2,9625.26
bpu_1000,core_area_um2,27209.8
bpu_1000,die_area_um2,28740.1
bpu_1000,excepted_endpoints,72980
bpu_1000,exceptions,29
bpu_1000,hold_slack_ns,0.008976
bpu_1000,max_delays_ns,11
bpu_1000,period_ns,1
bpu_1000,power_mw,65.8046
bpu_1000,setup_slack_ns,0.069354
bpu_1000,synth_cells,40368
bpu_1000,timed_endpoints,100620
bpu_1000,wire_length_um,370233
bpu_1000-eco,bench_lookup_latency_cycles,6
bpu_1000-eco,bench_predictions_per_kcycle,1000
bpu_1000-eco,cell_area_um2,9529.88
bpu_1000-eco,core_area_um2,27209.8
bpu_1000-eco,die_area_um2,28740.1
bpu_1000-eco,excepted_endpoints,21574
bpu_1000-eco,exceptions,20
bpu_1000-eco,hold_slack_ns,0.009322
bpu_1000-eco,max_delays_ns,11
bpu_1000-eco,period_ns,1
bpu_1000-eco,power_mw,68.2708
bpu_1000-eco,setup_slack_ns,0.027943
bpu_1000-eco,synth_cells,41627
bpu_1000-eco,timed_endpoints,56711
bpu_1000-eco,wire_length_um,379134
bpu_1100,bench_lookup_latency_cycles,6
bpu_1100,bench_predictions_per_kcycle,1000
bpu_1100,cell_area_um2,9625.26
bpu_1100,core_area_um2,27209.8
bpu_1100,die_area_um2,28740.1
bpu_1100,excepted_endpoints,72980
bpu_1100,exceptions,29
bpu_1100,hold_slack_ns,0.008976
bpu_1100,max_delays_ns,10.909
bpu_1100,period_ns,0.909
bpu_1100,power_mw,72.2568
bpu_1100,setup_slack_ns,0.027858
bpu_1100,synth_cells,40368
bpu_1100,timed_endpoints,100620
bpu_1100,wire_length_um,370233
