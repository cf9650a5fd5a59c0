name,figure,value
fbc,bench_capture_rate,2
fbc,bench_lanes,4
fbc,bench_record_gap,1
fbc,bench_record_latency,10
fbc,bench_tile_scan_cycles,1040
fbc,cell_area_um2,2.5615e+06
fbc,core_area_um2,6.36301e+06
fbc,die_area_um2,6.47207e+06
fbc,excepted_endpoints,1944
fbc,exceptions,10
fbc,hold_slack_ns,0.087217
fbc,max_delays_ns,7.843
fbc,period_ns,7.843
fbc,power_mw,140.6
fbc,scan_lane_cycles,4160
fbc,setup_slack_ns,0.530038
fbc,synth_cells,126929
fbc,timed_endpoints,124012
fbc,wire_length_um,1.00006e+07
fbc_eco1,bench_capture_rate,2
fbc_eco1,bench_lanes,4
fbc_eco1,bench_record_gap,1
fbc_eco1,bench_record_latency,8
fbc_eco1,bench_stress_scan_cycles_1,1510
fbc_eco1,bench_stress_scan_cycles_2,1478
fbc_eco1,bench_stress_scan_cycles_3,1444
fbc_eco1,bench_stress_scan_cycles_4,1912
fbc_eco1,bench_stress_worst_latency_1,8
fbc_eco1,bench_stress_worst_latency_2,8
fbc_eco1,bench_stress_worst_latency_3,8
fbc_eco1,bench_stress_worst_latency_4,8
fbc_eco1,bench_tile_scan_cycles,1040
fbc_eco1,cell_area_um2,2.56936e+06
fbc_eco1,core_area_um2,6.36301e+06
fbc_eco1,die_area_um2,6.47207e+06
fbc_eco1,excepted_endpoints,1944
fbc_eco1,exceptions,10
fbc_eco1,hold_slack_ns,0.087021
fbc_eco1,max_delays_ns,7.843
fbc_eco1,period_ns,7.843
fbc_eco1,power_mw,139.933
fbc_eco1,scan_lane_cycles,4160
fbc_eco1,setup_slack_ns,0.21548
fbc_eco1,synth_cells,127225
fbc_eco1,timed_endpoints,124024
fbc_eco1,wire_length_um,1.01499e+07
fbc_lp,bench_capture_rate,2
fbc_lp,bench_lanes,4
fbc_lp,bench_record_gap,1
fbc_lp,bench_record_latency,8
fbc_lp,bench_stress_scan_cycles_1,1510
fbc_lp,bench_stress_scan_cycles_2,1478
fbc_lp,bench_stress_scan_cycles_3,1444
fbc_lp,bench_stress_scan_cycles_4,1912
fbc_lp,bench_stress_worst_latency_1,8
fbc_lp,bench_stress_worst_latency_2,8
fbc_lp,bench_stress_worst_latency_3,8
fbc_lp,bench_stress_worst_latency_4,8
fbc_lp,bench_tile_scan_cycles,1040
fbc_lp,cell_area_um2,2.81137e+06
fbc_lp,core_area_um2,6.36301e+06
fbc_lp,die_area_um2,6.47207e+06
fbc_lp,excepted_endpoints,1950
fbc_lp,exceptions,10
fbc_lp,hold_slack_ns,0.103942
fbc_lp,max_delays_ns,7.843
fbc_lp,period_ns,7.843
fbc_lp,power_mw,95.0381
fbc_lp,scan_lane_cycles,4160
fbc_lp,setup_slack_ns,0.31887
fbc_lp,synth_cells,126991
fbc_lp,timed_endpoints,124680
fbc_lp,wire_length_um,1.02977e+07
