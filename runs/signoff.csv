name,figure,value
ure_partition,bench_cycles,10000
ure_partition,bench_partition_bytes_per_cycle,4
ure_partition,cell_area_um2,454418
ure_partition,core_area_um2,1.12266e+06
ure_partition,die_area_um2,1.14233e+06
ure_partition,excepted_endpoints,0
ure_partition,exceptions,4
ure_partition,hold_slack_ns,0.088624
ure_partition,period_ns,6.43
ure_partition,power_mw,46.9623
ure_partition,setup_slack_ns,0.272453
ure_partition,synth_cells,15830
ure_partition,timed_endpoints,24688
ure_partition,wire_length_um,1.48144e+06
ure_top,bench_cycles,10000
ure_top,bench_line_bytes_per_cycle,16
ure_top,bench_max_latency_cycles,42
ure_top,bench_offset_line_bytes_per_cycle,16
ure_top,bench_partition_bytes_per_cycle,4
ure_top,cell_area_um2,2.60658e+06
ure_top,core_area_um2,9.46217e+06
ure_top,die_area_um2,9.54226e+06
ure_top,excepted_endpoints,344
ure_top,exceptions,10
ure_top,hold_slack_ns,0.077189
ure_top,max_delays_ns,6.43
ure_top,period_ns,6.43
ure_top,power_mw,346.463
ure_top,setup_slack_ns,0.167484
ure_top,synth_cells,121386
ure_top,timed_endpoints,111458
ure_top,wire_length_um,8.99998e+06
