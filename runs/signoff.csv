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
