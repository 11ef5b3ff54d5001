name,figure,value
lumbini_sync,bench_cycles_per_sample,2
lumbini_sync,bench_input_stalls,0
lumbini_sync,bench_latency_cycles,125
lumbini_sync,cell_area_um2,661612
lumbini_sync,core_area_um2,3.64706e+06
lumbini_sync,die_area_um2,3.74579e+06
lumbini_sync,excepted_endpoints,10
lumbini_sync,exceptions,9
lumbini_sync,hold_slack_ns,0.108469
lumbini_sync,max_delays_ns,5
lumbini_sync,period_ns,13.333
lumbini_sync,power_mw,129.698
lumbini_sync,setup_slack_ns,1.37374
lumbini_sync,synth_cells,43681
lumbini_sync,timed_endpoints,71931
lumbini_sync,wire_length_um,2.63642e+06
lumbini_sync_90mhz,bench_cycles_per_sample,2
lumbini_sync_90mhz,bench_input_stalls,0
lumbini_sync_90mhz,bench_latency_cycles,125
lumbini_sync_90mhz,cell_area_um2,661612
lumbini_sync_90mhz,core_area_um2,3.64706e+06
lumbini_sync_90mhz,die_area_um2,3.74579e+06
lumbini_sync_90mhz,excepted_endpoints,10
lumbini_sync_90mhz,exceptions,9
lumbini_sync_90mhz,hold_slack_ns,0.108469
lumbini_sync_90mhz,max_delays_ns,5
lumbini_sync_90mhz,period_ns,11.111
lumbini_sync_90mhz,power_mw,155.605
lumbini_sync_90mhz,setup_slack_ns,0.358053
lumbini_sync_90mhz,synth_cells,43681
lumbini_sync_90mhz,timed_endpoints,71931
lumbini_sync_90mhz,wire_length_um,2.63642e+06
lumbini_sync_n64,bench_cycles_per_sample,2
lumbini_sync_n64,bench_input_stalls,0
lumbini_sync_n64,bench_latency_cycles,191
lumbini_sync_n64,cell_area_um2,811318
lumbini_sync_n64,core_area_um2,3.98043e+06
lumbini_sync_n64,die_area_um2,4.07855e+06
lumbini_sync_n64,excepted_endpoints,12
lumbini_sync_n64,exceptions,9
lumbini_sync_n64,hold_slack_ns,0.04569
lumbini_sync_n64,max_delays_ns,5
lumbini_sync_n64,period_ns,13.333
lumbini_sync_n64,power_mw,145.45
lumbini_sync_n64,setup_slack_ns,0.875072
lumbini_sync_n64,synth_cells,48305
lumbini_sync_n64,timed_endpoints,103662
lumbini_sync_n64,wire_length_um,3.10236e+06
