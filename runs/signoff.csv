name,figure,value
magpie_tsu,bench_plane_lanes,1
magpie_tsu,bench_prim_interval_cycles,24
magpie_tsu,bench_walker0_entries_per_cycle,1
magpie_tsu,bench_walker1_entries_per_cycle,1
magpie_tsu,cell_area_um2,17679
magpie_tsu,core_area_um2,44768.4
magpie_tsu,die_area_um2,45755.6
magpie_tsu,excepted_endpoints,828
magpie_tsu,exceptions,18
magpie_tsu,hold_slack_ns,0.008299
magpie_tsu,max_delays_ns,5.851
magpie_tsu,period_ns,0.851
magpie_tsu,power_mw,84.9522
magpie_tsu,prim_setup_lane_cycles,24
magpie_tsu,setup_slack_ns,0.048575
magpie_tsu,synth_cells,90250
magpie_tsu,timed_endpoints,128615
magpie_tsu,wire_length_um,714497
