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
partition_split_planned,ure_partition,a0208bc at 1758.72 um (top planned at 1.079 mm2 and 12795 flops),final (routed; ECO; fill; GDS),0.557,0.00,0.139,0,0,425682,84.1,top_die_split.rst
die_split_8544413,both,8544413 (synthesis reports),split (partitions 1660.32 um; 93.9% and 94.0% planned),not run,not run,not run,not run,not run,not run,94.0,top_die_split.rst
partition_split_8544413,ure_partition,a0208bc at 1660.32 um,final (trial route over 157 tracks of overflow; ECO; fill; GDS),0.178,0.00,0.110,157,0,425638,93.7,top_die_split.rst
top_standin_split,ure_top,8544413 with stand-in engines at 1758.72 um partitions (build only),final (trial route over 28 tracks of overflow; ECO; fill; GDS),0.241,0.00,0.137,28,0,1099519,65.7,top_die_split.rst
top_head_8544413_sliver,ure_top,8544413 with rows under the last SRAM,grt (overflow stops routing),-4.84,-140.11,-0.043,7114,not run,1750684,89.4,top_die_split.rst
top_head_8544413,ure_top,8544413,final (trial route over 107 tracks and -1.23 ns; ECO; fill; GDS),-0.609,-26.94,0.101,107,0,1758391,92.6,top_die_split.rst
partition_split_84021de,ure_partition,a0208bc at 1660.32 um with the SRAM block at share 0.95,final (routed; ECO; fill; GDS),0.430,0.00,0.104,0,0,424243,not run,top_signoff_margins.rst
top_84021de,ure_top,84021de,final (trial route over 240 tracks; ECO; fill; GDS),0.045,0.00,0.095,240,0,1762940,92.8,top_signoff_margins.rst
top_84021de_margins,ure_top,84021de with setup margin 0.2 ns and limit margins 10%,final (trial route over 74 tracks and -1.88 ns; ECO; fill; GDS),-0.820,-1.76,0.101,74,0,1767090,not run,top_signoff_margins.rst
die_split_28e3138,both,28e3138 (synthesis reports),split (partitions 1656.96 um; 94.3% planned at both),not run,not run,not run,not run,not run,not run,94.3,top_signoff_margins.rst
partition_split_28e3138,ure_partition,a0208bc at 1656.96 um,final (trial route over 3 tracks; ECO; fill; GDS),0.395,0.00,0.105,3,0,428287,94.8,top_signoff_margins.rst
top_28e3138_m10,ure_top,28e3138 with limit margins 10%,final (trial route over 76 tracks and -1.45 ns; ECO rounds taken back; fill; GDS),-0.652,-6.40,0.021,76,0,1774619,93.1,top_signoff_margins.rst
top_28e3138,ure_top,28e3138 with limit margins 20%,final (trial route over 58 tracks and -1.69 ns; ECO; fill; GDS),-0.803,-25.72,0.093,58,0,1778954,93.3,top_signoff_margins.rst
die_split_e0e9133,both,e0e9133 (synthesis reports),split (partitions 1614.72 um; 99.1% and 99.2% planned; not adopted),not run,not run,not run,not run,not run,not run,99.2,top_signoff_margins.rst
partition_split_e0e9133,ure_partition,a0208bc at 1614.72 um,route (trial; 5315 router markers and 11 wiring faults; extraction refused),-2.68,-83.94,0.059,2236,5315,418774,not run,top_signoff_margins.rst
top_e0e9133,ure_top,e0e9133 at 1656.96 um partitions,place (failed DPL-0038),not run,not run,not run,not run,not run,1741871,96.1,top_signoff_margins.rst
signoff_1c86da4,both,1c86da4,partition final; top grt (overflow 403524 tracks stops routing),0.353,0.00,0.095,partition 0 (trial route); top 403524,0,428290,92.5,signoff_1c86da4.rst
partition_1731_72d7ad7,ure_partition,72d7ad7 at 1731.84 um,grt (overflow stops routing),0.238,0.00,0.094,2,not run,423886,not run,packers_and_split.rst
partition_1768_72d7ad7,ure_partition,72d7ad7 at 1768.80 um,route,0.138,0.00,0.073,0,0,422537,not run,packers_and_split.rst
die_split_2c99d8c,both,2c99d8c with the FIFO of 8978458 (synthesis reports),split (partitions 1644.00 um; 95.8% planned at both),not run,not run,not run,not run,not run,not run,95.8,packers_and_split.rst
partition_split_2c99d8c,ure_partition,2c99d8c at 1644.00 um,final (trial route over 1 track; ECO; fill; GDS),0.079,0.00,0.102,1,0,424894,not run,packers_and_split.rst
top_2c99d8c,ure_top,2c99d8c with the FIFO of 8978458,grt (overflow 3798 tracks stops routing),-2.297,-169.21,-0.127,3798,not run,1828814,not run,packers_and_split.rst
die_split_c416855,both,c416855 (synthesis reports),split (equal utilization refused at 102.5%; partitions sized for 83.5% at 1768.80 um; top 127.0% planned),not run,not run,not run,not run,not run,not run,127.0,packers_and_split.rst
top_c416855,ure_top,c416855 at 1768.80 um partitions,floorplan (placement stops at 113.6% with GPL-0301),not run,not run,not run,not run,not run,not run,113.6,packers_and_split.rst
partition_c416855,ure_partition,822412d (partition RTL as at c416855) at 1768.80 um,final (routed; ECO; fill; GDS),0.480,0.00,0.080,0,0,426146,79.8,packers_and_split.rst
signoff_c64880a,ure_partition,c64880a (layout of partition_c416855),signoff run (28 checks pass; mutants fail),0.283,0.00,0.058,0,0,426146,not run,signoff_c64880a.rst
top_3520_c88b47f,ure_top,c88b47f at 3520 um,grt (overflow 2028 tracks stops routing),not read,not read,not read,2028,not run,not read,90.6,top_first_routed.rst
top_3720_c88b47f,ure_top,c88b47f at 3720 um,grt (overflow 397 tracks stops routing),-1.96,-7.98,0.06,397,not run,not read,86.2,top_first_routed.rst
top_3720_column50,ure_top,c88b47f at 3720 um; SRAM column at 50%,grt (overflow 7 tracks and -0.32 ns stop routing),-0.32,-0.39,0.08,7,not run,not read,84.9,top_first_routed.rst
top_3720_column40,ure_top,c88b47f at 3720 um; SRAM column at 40%,grt (overflow 32 tracks stops routing),-0.69,-14.87,0.09,32,not run,not read,85.7,top_first_routed.rst
top_3520_column50,ure_top,c88b47f at 3520 um; SRAM column at 50%,grt (overflow 55 tracks stops routing),-0.24,-2.91,0.08,55,not run,not read,90.8,top_first_routed.rst
top_0b3c2ff,ure_top,c88b47f; flow of 0b3c2ff (3720 um; column 50%; two rounds of repair at global route),final (route from 18 tracks of overflow; ECO; fill; GDS),0.02,0.00,0.14,18,0,2091715,not read,top_first_routed.rst
top_kit_views,both,c88b47f; the kit's SRAM Liberty in every stage,grt (partition 8 tracks; top 145 tracks and -0.16 ns stop routing),-0.16,not read,not read,145,not run,not read,not read,top_first_routed.rst
top_04755b8,ure_top,c88b47f; flow of 04755b8 (the ECO reads the kit's SRAM Liberty),final (route from 18 tracks of overflow; ECO; fill; GDS),0.20,0.00,0.14,18,0,2091731,70.8,top_first_routed.rst
signoff_af92b68,both,c88b47f; layouts of top_04755b8; bench of 2476d60,signoff run (partition 29 checks pass and mutants open; top 26 pass and rtl goals record fail),0.161,0.00,0.080,18,0,2097697,70.8,signoff_af92b68.rst
top_units_e96fa07,ure_top,e96fa07 (each unit synthesized alone without timing),synth (area of each unit),not run,not run,not run,not run,not run,1534000,not run,top_area_inventory.rst
top_67fed3c,ure_top,67fed3c,grt (setup -0.57 ns stops routing),-0.57,-8.93,0.09,6,not run,not read,not run,top_grt_repair.rst
grt_kit_views,ure_top,67fed3c; kit SRAM views in the repairs at global route,grt (setup -0.29 ns stops routing),-0.29,-0.29,not read,10,not run,not read,not run,top_grt_repair.rst
grt_final_repair,ure_top,67fed3c; kit SRAM views and a slew repair after the last full route,grt (overflow 25 tracks stops routing),0.06,0.00,not read,25,not run,not read,not run,top_grt_repair.rst
top_726eabd,ure_top,67fed3c; flow of 726eabd (one round and a slew repair after the last full route),final (route from 6 tracks of overflow; ECO; fill; GDS),0.27,0.00,0.14,6,0,2104245,not run,top_grt_repair.rst
grt_lead_038,ure_top,67fed3c; flow of 726eabd with SRAM_CLOCK_LEAD 0.38,grt (setup -0.31 ns stops routing),-0.31,not read,not read,16,not run,not read,not run,top_grt_repair.rst
signoff_acfe765,both,67fed3c; layouts of top_726eabd; bench of a0f6104,signoff run (partition SIGNOFF PASS with 30 checks; top 28 pass and record fails and mutants goals open),0.205,0.00,0.098,6,0,2110211,71.2,signoff_acfe765.rst
grt_platform_views,ure_top,67fed3c; die 4057.44 um; platform SRAM views at placement,grt (overflow 46 stops routing),-0.18,-0.42,0.10,46,not run,2087632,not run,top_kit_views.rst
grt_kit_views,ure_top,67fed3c; die 4057.44 um; kit SRAM views at every stage,grt (overflow 53 stops routing),-0.48,-43.38,0.09,53,not run,2108369,not run,top_kit_views.rst
grt_routability,ure_top,67fed3c; as grt_kit_views with routability-driven placement,grt (overflow 74 stops routing),-0.10,-0.10,0.09,74,not run,2089323,not run,top_kit_views.rst
grt_mouth_30,ure_top,67fed3c; as grt_kit_views with a 30 um band at 50%,grt (setup -0.56 stops routing),-0.56,-1.36,0.08,18,not run,2093471,not run,top_kit_views.rst
grt_mouth_30_routability,ure_top,67fed3c; as grt_mouth_30 with routability-driven placement and two rounds,grt (overflow 49 stops routing),0.20,0.00,0.10,49,not run,2091388,not run,top_kit_views.rst
grt_density_40,ure_top,67fed3c; column and 50 um band at 40%; two rounds,grt,-0.02,-0.02,0.09,12,not run,2110164,not run,top_kit_views.rst
grt_mouth_80,ure_top,67fed3c; column and 80 um band at 40%; two rounds,grt (setup -0.11 stops routing),-0.11,-0.27,0.10,25,not run,2102133,not run,top_kit_views.rst
grt_density_30,ure_top,67fed3c; column and 50 um band at 30%; two rounds,final (route from 4 tracks; ECO; fill; GDS),0.28,0.00,0.14,4,0,2126920,not run,top_kit_views.rst
grt_density_20,ure_top,3e9f394 (partition handshake); column and 50 um band at 20%,grt,-0.03,-0.09,0.10,9,not run,2083143,not run,top_kit_views.rst
top_3b616d5,ure_top,1a6b530; adjustments 0.4 0.2 0.1,final,0.09,0.00,0.14,6,0,2154077,73.9,top_grt_overflow.rst
adj_upper_0,ure_top,1a6b530; adjustments 0.4 0.2 0.0,final,0.28,0.00,0.14,4,0,2165548,not run,top_grt_overflow.rst
adj_m2_03,ure_top,1a6b530; adjustments 0.3 0.2 0.0,final,0.24,0.00,0.14,2,0,2159172,not run,top_grt_overflow.rst
adj_m2_03_m3_01,ure_top,1a6b530; adjustments 0.3 0.1 0.0,final,0.29,0.00,0.14,1,0,2169828,not run,top_grt_overflow.rst
vias_f45f736,ure_partition,1a6b530; extraction with the kit's via resistances and corner capacitance,final,0.08,0.00,0.11,0,0,459950,64.8,extraction_vias.rst
vias_f45f736,ure_top,1a6b530; extraction with the kit's via resistances and corner capacitance; ROUTE_OVERFLOW 2,final,0.05,0.00,0.13,2,0,2176384,not run,extraction_vias.rst
packer_27c9d53,ure_top,27c9d53; adjustments 0.3 0.1 0.0,grt,0.25,0.00,0.10,2,not run,2158857,not run,extraction_vias.rst
stacks_two_cuts,ure_top,27c9d53; rail stacks two cuts wide; ROUTE_SETUP_MISS 0.5,final,-0.35,-30.37,0.13,1,0,2179933,not run,extraction_vias.rst
m2_02_eb60b7b,ure_top,27c9d53; adjustments 0.2 0.1 0.0,final,0.07,0.00,0.11,0,0,2194887,74.3,extraction_vias.rst
block_clock_delay,ure_top,27c9d53 (flow of d526bb8); adjustments 0.2 0.1 0.0; partition clock pins asked 0.2 ns later,final,0.09,0.00,0.14,0,0,2183890,not run,extraction_vias.rst
synth_effort_high,ure_top,27c9d53 (flow of 4c16ea0); top synthesized at high effort,final,0.08,0.00,0.13,0,0,2131345,71.9,top_synth_effort.rst
outline_1p4_north,ure_top,27c9d53 (flow of e678bc0 with the 1.4:1 split); clock on the north edge,final,0.06,0.00,0.13,0,0,2143881,63.3,outline_study.rst
outline_1p3_north,ure_top,27c9d53 (flow of e678bc0 with the 1.3:1 split); clock on the north edge,grt,0.30,0.00,0.10,2,not run,2151169,not run,outline_study.rst
outline_1p4_east,ure_top,27c9d53; 1.4:1; clock on the east edge; one hold margin of 0.1 ns,final,0.04,0.00,0.13,0,0,2119188,62.6,outline_study.rst
outline_1p4_shift_margin,ure_top,27c9d53; 1.4:1; clock east; shift paths at 0.05 ns; leads asked 0.32 and 0.37 ns,final,0.15,0.00,0.06,0,0,2103164,62.1,outline_study.rst
outline_1p4_4705dac,ure_top,27c9d53 (flow of 4705dac),final,0.09,0.00,0.06,0,0,2132762,62.4,outline_study.rst
outline_1p3_4705dac,ure_top,27c9d53 (flow of 4705dac with the 1.3:1 split),grt,0.10,0.00,0.08,0,not run,2097804,not run,outline_study.rst
release_1.1_partition,ure_partition,27c9d53 (commit dc20da6; make signoff from a clean checkout),final,0.26,0.00,0.07,0,0,455113,64.1,release_1.1.rst
release_1.1_top,ure_top,27c9d53 (commit dc20da6; make signoff from a clean checkout),final,0.09,0.00,0.06,0,0,2132762,62.4,release_1.1.rst
release_1.2_partition_2c8efdf,ure_partition,2c8efdf (make signoff in a clone; first layout of release 1.2),final,0.21,0.00,0.09,0,0,454418,64.0,release_1.2.rst
release_1.2_top_2c8efdf,ure_top,2c8efdf (make signoff in a clone; first layout of release 1.2),final,0.05,0.00,0.10,0,0,2194114,64.2,release_1.2.rst
top_3d832e2,ure_top,3d832e2 (overload mends),final,0.02,0.00,0.11,0,0,2258242,65.9,release_1.2.rst
top_8b75425,ure_top,8b75425 (release 1.2),final,0.11,0.00,0.07,0,0,2243388,65.6,release_1.2.rst
top_8b75425_margin,ure_top,8b75425 with a setup margin of 0.1 ns (build only),final,0.11,0.00,0.10,1,0,2250847,65.8,release_1.2.rst
top_8b75425_spend,ure_top,8b75425 with a setup margin of 0.1 ns and setup repair giving slack back as area (build only),final,0.12,0.00,0.06,0,0,2236324,65.4,release_1.2.rst
top_6d79d98,ure_top,6d79d98 (release 1.3 RTL; repair on routed wires with 0.2 ns in hand),final,-0.07,-0.07,0.11,0,0,2298217,not run,release_1.3.rst
top_1e6600a,ure_top,6d79d98 (release 1.3; repair on routed wires with 0.45 ns in hand; flow of commit 0eb8a0f),final,0.19,0.00,0.11,0,0,2299268,67.2,release_1.3.rst
top_rel14_no_copies,ure_top,release 1.4 mends without the two pair-bit register copies (build only; detailed routing refused at global route),grt,-0.23,-20.03,0.08,1,not run,2342432,not run,release_1.4.rst
top_rel14_gate_03,ure_top,as top_rel14_no_copies routed from its global route with the setup gate at 0.3 ns (trial),final,-0.40,-37.11,0.07,1,0,2364731,not run,release_1.4.rst
top_rel14_adjust,ure_top,as top_rel14_no_copies with global-route adjustments of 0.15 on Metal2 and 0.05 on Metal3 (trial),final,0.16,0.00,0.10,1,0,2388525,not run,release_1.4.rst
top_19be2d4,ure_top,19be2d4 (release 1.4),final,0.14,0.00,0.11,1,0,2378546,69.5,release_1.4.rst
top_rel15_default,ure_top,739710a (release 1.5 mends) at the default effort (build only; detailed routing refused at global route),grt,-0.69,-341.76,0.09,1,not run,not recorded,not run,release_1.5.rst
top_rel15_area10,ure_top,as top_rel15_high with period priced ten times higher against area (trial),grt,-0.73,-126.70,0.06,2,not run,not recorded,not run,release_1.5.rst
top_rel15_high,ure_top,739710a at high effort (trial; sign-off's slack check -0.063 ns),final,-0.17,-7.36,0.06,0,0,2575475,not run,release_1.5.rst
top_rel15_skew,ure_top,as top_rel15_high with the slot CRC registers' clock pins asked 0.2 ns later in the tree (trial; detailed routing refused),grt,-0.33,-19.85,0.06,0,not run,2603619,not run,release_1.5.rst
top_e87a3c8,ure_top,e87a3c8 (release 1.5),final,0.08,0.00,0.07,0,0,2601505,76.0,release_1.5.rst
top_fe312aa,ure_top,fe312aa (release 1.6 packer mend alone; trial),final,0.20,0.00,0.05,0,0,2624787,not recorded,release_1.6.rst
top_e002ea7,ure_top,e002ea7 (release 1.6 mends without the closing round; trial to global route),grt,0.24,0.00,0.08,0,not run,2568127,not run,release_1.6.rst
top_548d45f,ure_top,548d45f (release 1.6),final,0.11,0.00,0.07,0,0,2600616,76.0,release_1.6.rst
