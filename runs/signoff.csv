name,figure,value
ure_partition,bench_cycles,10000
ure_partition,bench_line_bytes_per_cycle,16
ure_partition,bench_max_latency_cycles,42
ure_partition,bench_offset_line_bytes_per_cycle,16
ure_partition,bench_partition_bytes_per_cycle,4
ure_partition,cell_area_um2,426146
ure_partition,core_area_um2,924319
ure_partition,die_area_um2,946308
ure_partition,excepted_endpoints,0
ure_partition,exceptions,4
ure_partition,hold_slack_ns,0.058427
ure_partition,period_ns,6.43
ure_partition,power_mw,49.9443
ure_partition,setup_slack_ns,0.282946
ure_partition,synth_cells,15127
ure_partition,timed_endpoints,22246
ure_partition,wire_length_um,1.27535e+06
ure_top,bench_cycles,10000
ure_top,bench_line_bytes_per_cycle,16
ure_top,bench_max_latency_cycles,42
ure_top,bench_offset_line_bytes_per_cycle,16
ure_top,bench_partition_bytes_per_cycle,4
ure_top,cell_area_um2,2.11021e+06
ure_top,core_area_um2,8.20943e+06
ure_top,die_area_um2,8.2956e+06
ure_top,excepted_endpoints,346
ure_top,exceptions,10
ure_top,hold_slack_ns,0.098363
ure_top,max_delays_ns,6.43
ure_top,period_ns,6.43
ure_top,power_mw,342.337
ure_top,setup_slack_ns,0.205197
ure_top,synth_cells,91738
ure_top,timed_endpoints,90566
ure_top,wire_length_um,7.74139e+06
