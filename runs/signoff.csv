name,figure,value
langur_d2h,bench_line_requests_mps,900.09
langur_d2h,bench_request_latency_cycles,5
langur_d2h,cell_area_um2,8446.19
langur_d2h,core_area_um2,23145.2
langur_d2h,die_area_um2,24497
langur_d2h,excepted_endpoints,8
langur_d2h,exceptions,4
langur_d2h,hold_slack_ns,0.004126
langur_d2h,max_delays_ns,1.111
langur_d2h,period_ns,1.111
langur_d2h,power_mw,46.1408
langur_d2h,setup_slack_ns,0.119356
langur_d2h,synth_cells,48903
langur_d2h,timed_endpoints,35910
langur_d2h,wire_length_um,682076
langur_d2h_1ghz,bench_line_requests_mps,1000
langur_d2h_1ghz,bench_request_latency_cycles,5
langur_d2h_1ghz,cell_area_um2,8484.45
langur_d2h_1ghz,core_area_um2,23145.2
langur_d2h_1ghz,die_area_um2,24497
langur_d2h_1ghz,excepted_endpoints,8
langur_d2h_1ghz,exceptions,4
langur_d2h_1ghz,hold_slack_ns,0.004183
langur_d2h_1ghz,max_delays_ns,1
langur_d2h_1ghz,period_ns,1
langur_d2h_1ghz,power_mw,51.3902
langur_d2h_1ghz,setup_slack_ns,0.096128
langur_d2h_1ghz,synth_cells,48861
langur_d2h_1ghz,timed_endpoints,35910
langur_d2h_1ghz,wire_length_um,658247
langur_d2h_1ghz_eco,bench_line_requests_mps,1000
langur_d2h_1ghz_eco,bench_request_latency_cycles,5
langur_d2h_1ghz_eco,cell_area_um2,8516.25
langur_d2h_1ghz_eco,core_area_um2,23145.2
langur_d2h_1ghz_eco,die_area_um2,24497
langur_d2h_1ghz_eco,excepted_endpoints,8
langur_d2h_1ghz_eco,exceptions,4
langur_d2h_1ghz_eco,hold_slack_ns,0.00412
langur_d2h_1ghz_eco,max_delays_ns,1
langur_d2h_1ghz_eco,period_ns,1
langur_d2h_1ghz_eco,power_mw,51.423
langur_d2h_1ghz_eco,setup_slack_ns,0.034696
langur_d2h_1ghz_eco,synth_cells,49055
langur_d2h_1ghz_eco,timed_endpoints,35934
langur_d2h_1ghz_eco,wire_length_um,662717
langur_d2h_1ghz_metal,bench_line_requests_mps,1000
langur_d2h_1ghz_metal,bench_request_latency_cycles,5
langur_d2h_1ghz_metal,cell_area_um2,8484.45
langur_d2h_1ghz_metal,core_area_um2,23145.2
langur_d2h_1ghz_metal,die_area_um2,24497
langur_d2h_1ghz_metal,excepted_endpoints,8
langur_d2h_1ghz_metal,exceptions,4
langur_d2h_1ghz_metal,hold_slack_ns,0.004103
langur_d2h_1ghz_metal,max_delays_ns,1
langur_d2h_1ghz_metal,period_ns,1
langur_d2h_1ghz_metal,power_mw,51.3906
langur_d2h_1ghz_metal,setup_slack_ns,0.034742
langur_d2h_1ghz_metal,synth_cells,48971
langur_d2h_1ghz_metal,timed_endpoints,35914
langur_d2h_1ghz_metal,wire_length_um,658839
langur_d2h_eco,bench_line_requests_mps,900.09
langur_d2h_eco,bench_request_latency_cycles,5
langur_d2h_eco,cell_area_um2,8478.17
langur_d2h_eco,core_area_um2,23145.2
langur_d2h_eco,die_area_um2,24497
langur_d2h_eco,excepted_endpoints,8
langur_d2h_eco,exceptions,4
langur_d2h_eco,hold_slack_ns,0.004126
langur_d2h_eco,max_delays_ns,1.111
langur_d2h_eco,period_ns,1.111
langur_d2h_eco,power_mw,46.1718
langur_d2h_eco,setup_slack_ns,0.087517
langur_d2h_eco,synth_cells,48913
langur_d2h_eco,timed_endpoints,35934
langur_d2h_eco,wire_length_um,686553
