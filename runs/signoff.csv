name,figure,value
langur_d2h,bench_line_requests_mps,900.09
langur_d2h,bench_request_latency_cycles,5
langur_d2h,cell_area_um2,8373.5
langur_d2h,core_area_um2,23145.2
langur_d2h,die_area_um2,24497
langur_d2h,excepted_endpoints,8
langur_d2h,exceptions,4
langur_d2h,hold_slack_ns,0.004068
langur_d2h,max_delays_ns,1.111
langur_d2h,period_ns,1.111
langur_d2h,power_mw,46.2062
langur_d2h,setup_slack_ns,0.149448
langur_d2h,synth_cells,48593
langur_d2h,timed_endpoints,35926
langur_d2h,wire_length_um,673169
langur_d2h_1ghz,bench_line_requests_mps,1000
langur_d2h_1ghz,bench_request_latency_cycles,5
langur_d2h_1ghz,cell_area_um2,8464.03
langur_d2h_1ghz,core_area_um2,23145.2
langur_d2h_1ghz,die_area_um2,24497
langur_d2h_1ghz,excepted_endpoints,8
langur_d2h_1ghz,exceptions,4
langur_d2h_1ghz,hold_slack_ns,0.004268
langur_d2h_1ghz,max_delays_ns,1
langur_d2h_1ghz,period_ns,1
langur_d2h_1ghz,power_mw,51.4128
langur_d2h_1ghz,setup_slack_ns,0.126353
langur_d2h_1ghz,synth_cells,48826
langur_d2h_1ghz,timed_endpoints,35926
langur_d2h_1ghz,wire_length_um,671685
langur_d2h_1ghz_eco,bench_line_requests_mps,1000
langur_d2h_1ghz_eco,bench_request_latency_cycles,5
langur_d2h_1ghz_eco,cell_area_um2,8497.24
langur_d2h_1ghz_eco,core_area_um2,23145.2
langur_d2h_1ghz_eco,die_area_um2,24497
langur_d2h_1ghz_eco,excepted_endpoints,8
langur_d2h_1ghz_eco,exceptions,4
langur_d2h_1ghz_eco,hold_slack_ns,0.004244
langur_d2h_1ghz_eco,max_delays_ns,1
langur_d2h_1ghz_eco,period_ns,1
langur_d2h_1ghz_eco,power_mw,51.448
langur_d2h_1ghz_eco,setup_slack_ns,0.030193
langur_d2h_1ghz_eco,synth_cells,49060
langur_d2h_1ghz_eco,timed_endpoints,35950
langur_d2h_1ghz_eco,wire_length_um,675732
langur_d2h_1ghz_metal,bench_line_requests_mps,1000
langur_d2h_1ghz_metal,bench_request_latency_cycles,5
langur_d2h_1ghz_metal,cell_area_um2,8464.03
langur_d2h_1ghz_metal,core_area_um2,23145.2
langur_d2h_1ghz_metal,die_area_um2,24497
langur_d2h_1ghz_metal,excepted_endpoints,8
langur_d2h_1ghz_metal,exceptions,4
langur_d2h_1ghz_metal,hold_slack_ns,0.004274
langur_d2h_1ghz_metal,max_delays_ns,1
langur_d2h_1ghz_metal,period_ns,1
langur_d2h_1ghz_metal,power_mw,51.4136
langur_d2h_1ghz_metal,setup_slack_ns,0.05818
langur_d2h_1ghz_metal,synth_cells,48758
langur_d2h_1ghz_metal,timed_endpoints,35930
langur_d2h_1ghz_metal,wire_length_um,672371
langur_d2h_eco,bench_line_requests_mps,900.09
langur_d2h_eco,bench_request_latency_cycles,5
langur_d2h_eco,cell_area_um2,8403.66
langur_d2h_eco,core_area_um2,23145.2
langur_d2h_eco,die_area_um2,24497
langur_d2h_eco,excepted_endpoints,8
langur_d2h_eco,exceptions,4
langur_d2h_eco,hold_slack_ns,0.004187
langur_d2h_eco,max_delays_ns,1.111
langur_d2h_eco,period_ns,1.111
langur_d2h_eco,power_mw,46.2371
langur_d2h_eco,setup_slack_ns,0.056297
langur_d2h_eco,synth_cells,48775
langur_d2h_eco,timed_endpoints,35950
langur_d2h_eco,wire_length_um,677494
