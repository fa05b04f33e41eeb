source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/repair.odb
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/place.def

# PLACED TIMING
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/place_timing.rpt
report_tns -digits 1 >> $report_dir/place_timing.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_dir/place_timing.rpt
