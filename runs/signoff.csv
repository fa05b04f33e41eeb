name,figure,value
magpie_tsu,bench_plane_lanes,1
magpie_tsu,bench_prim_interval_cycles,24
magpie_tsu,bench_walker0_entries_per_cycle,1
magpie_tsu,bench_walker1_entries_per_cycle,1
magpie_tsu,cell_area_um2,17039.1
magpie_tsu,core_area_um2,44768.4
magpie_tsu,die_area_um2,45755.6
magpie_tsu,excepted_endpoints,868
magpie_tsu,exceptions,18
magpie_tsu,hold_slack_ns,0.00165
magpie_tsu,logic_power_mw,20.2576
magpie_tsu,max_delays_ns,5.8
magpie_tsu,period_ns,0.8
magpie_tsu,power_mw,43.2428
magpie_tsu,prim_setup_lane_cycles,24
magpie_tsu,setup_slack_ns,0.03142
magpie_tsu,synth_cells,89445
magpie_tsu,timed_endpoints,121955
magpie_tsu,wire_length_um,781148
magpie_tsu_rate_limit,bench_plane_lanes,1
magpie_tsu_rate_limit,bench_prim_interval_cycles,24
magpie_tsu_rate_limit,bench_walker0_entries_per_cycle,1
magpie_tsu_rate_limit,bench_walker1_entries_per_cycle,1
magpie_tsu_rate_limit,cell_area_um2,16989.4
magpie_tsu_rate_limit,core_area_um2,44768.4
magpie_tsu_rate_limit,die_area_um2,45755.6
magpie_tsu_rate_limit,excepted_endpoints,868
magpie_tsu_rate_limit,exceptions,18
magpie_tsu_rate_limit,hold_slack_ns,0.006068
magpie_tsu_rate_limit,logic_power_mw,20.3265
magpie_tsu_rate_limit,max_delays_ns,5.8
magpie_tsu_rate_limit,period_ns,0.8
magpie_tsu_rate_limit,power_mw,43.2885
magpie_tsu_rate_limit,prim_setup_lane_cycles,24
magpie_tsu_rate_limit,setup_slack_ns,0.032099
magpie_tsu_rate_limit,synth_cells,87015
magpie_tsu_rate_limit,timed_endpoints,121307
magpie_tsu_rate_limit,wire_length_um,766435
