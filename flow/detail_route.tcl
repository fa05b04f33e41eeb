source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/report.tcl
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
# M1 only for pin access, M8 and M9 for the supplies.
set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so the check can only
# confirm that nothing needs repair.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations ne "" && $antenna_violations > 0} { error "$antenna_violations antenna violations and no diode to repair them" }

write_db $build_dir/detail_route.odb
