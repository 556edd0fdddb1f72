run,level,rtl,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,std_cell_area_um2,utilization_pct,record
floorplan_trial_partition,ure_partition,stand-in body with the four context SRAMs (build only),place,-0.98,-72.55,-0.72,not run,not run,50359,7.7,first_floorplan.rst
floorplan_trial_top,ure_top,stand-in body with partitions and twelve SRAMs (build only),place,-3.33,-635.25,-0.74,not run,not run,119000,11.0,first_floorplan.rst
partition_depth32,ure_partition,73611de INGRESS_DEPTH=32,floorplan (place failed DPL-0038),not run,not run,not run,not run,not run,517085,95.6,partition_sizing.rst
partition_depth12,ure_partition,73611de with INGRESS_DEPTH=12 by override,place,0.21,0.00,-0.51,not run,not run,400317,61.2,partition_sizing.rst
top_first_rtl,ure_top,26a7e07 (recovery engine empty),synth (floorplan stopped: 0 of 8 history SRAMs; early PARTIAL on the netlist),not run,not run,not run,not run,not run,682993,63.2,partition_sizing.rst
partition_route_notes_adjust,ure_partition,a0208bc,grt (notes' layer adjustments; overflow stops routing),0.45,0.00,0.06,243,not run,423512,64.8,partition_routing.rst
partition_final,ure_partition,a0208bc,final (routed; ECO; fill; GDS),0.543,0.00,0.137,0,0,426760,65.3,partition_routing.rst
top_design_place,ure_top,ed1b19f,place (failed GPL-0301 at 172.2%),not run,not run,not run,not run,not run,1810124,172.2,top_first_layout.rst
top_standin_trial,ure_top,ed1b19f with stand-in engines and a 3600 um die (build only),grt (overflow stops routing),-1.06,-3.76,0.095,1703,not run,1207821,51.4,top_first_layout.rst
