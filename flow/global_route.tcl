source flow/settings.tcl
set corners {slow typical fast}
source flow/libraries.tcl
source flow/report.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers

# LAYER ADJUSTMENTS
# Set here only, so that placement saw the full capacity. M2 loses most to pin access and the rails.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
set report_dir $build_dir/reports
file mkdir $report_dir
# The router writes a congestion report only where it leaves overflow, so reports of an earlier run are
# removed first, and a missing report after a finished route means no overflow.
file delete -force {*}[glob -nocomplain $report_dir/congestion*.rpt]
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_routed

# HOLD BUFFERS OF THE TREE STAGE
# The tree stage repaired hold on placement estimates with a margin for what global routing takes away. On
# the global routes, its buffers whose endpoints keep this stage's margin without them go before this
# stage's own repair, which then adds only what the routes need.
source flow/hold_prune.tcl
hold_prune $route_hold_margin $corners $report_dir/hold_prune.txt

# REPAIR AT GLOBAL ROUTE
# The routes that repair changes are routed again after legalisation. The scan enable is freed for
# repair_design, as at placement, so that its tree is checked against the global routes too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt
set overflow 0
if {[file exists $report_dir/congestion_timing.rpt]} {
  foreach line [split [read [open $report_dir/congestion_timing.rpt]] "\n"] {
    if {[string match {violation type:*} $line]} { incr overflow }
  }
}
set out [open $report_dir/overflow_global_route.txt w]
puts $out "gcell edges over the adjusted capacity: $overflow"
close $out
check_placement

estimate_parasitics -global_routing
report_stage global_route

write_db $build_dir/global_route.odb
