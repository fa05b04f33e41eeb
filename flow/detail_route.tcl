source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/report.tcl
source flow/route_repair.tcl
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# DETAILED ROUTE
# Signals route on M2 to M7 and reach M1 pins by vias alone. With M1 open to the router, it took a net
# through a cell's M1 pin between two vias (run R08, AOI21xp33 _119296_ pin A2): the pin's M1 and the
# router's M1 merged around a contact inside the cell, which breaks V0.M1.AUX.3, and the router cannot see
# the contact. M8 and M9 carry the supplies.
set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
repair_route_violations $report_dir/route_drc.rpt route

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so the check can only
# confirm that nothing needs repair.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations ne "" && $antenna_violations > 0} { error "$antenna_violations antenna violations and no diode to repair them" }

write_db $build_dir/detail_route.odb
