source flow/settings.tcl
set corners {slow typical fast}
source flow/libraries.tcl
source flow/report.tcl
source flow/route_repair.tcl
source flow/hold_prune.tcl
read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# TIMING ECO ON THE ROUTED DESIGN
# Detailed routing moves hold slack by a few picoseconds either way against the global-route estimate
# that repair used. With the routed wires extracted, the last misses and thin passes get delay cells,
# which are legalised beside their loads and routed alone: every other wire stays as it is.
set report_dir $build_dir/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The extraction reaches both corners through a SPEF file, as at the finish stage.
write_spef $build_dir/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
report_stage eco_before

set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# HOLD BUFFERS THAT THE ROUTED DESIGN DOES NOT NEED
# A chain loses its buffers from the driver's end for as long as every endpoint keeps the ECO's margin at SS,
# TT and FF in this mode and in shift mode, whose session wrote its own counts. The changed nets are routed
# again and extracted before any buffer is added, so that repair sees the routes that it will keep.
global_route -start_incremental
hold_prune $eco_hold_margin $corners $report_dir/hold_prune_eco.txt [hold_prune_read_fits $build_dir/hold_shift_fits.txt]
set pruned {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set pruned $name $net }
}
destroy_wires $pruned
puts "eco: [dict size $pruned] nets to route again after the hold buffer removal"
file delete -force $report_dir/congestion_prune.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_prune.rpt
detailed_route -output_drc $report_dir/prune_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
repair_route_violations $report_dir/prune_drc.rpt prune
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_pruned.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_pruned.spef
}
report_stage eco_pruned

set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent 5
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# Nets with a new pin list, or with a cell that legalisation moved, lose their wires and are routed again.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set before [expr {[dict exists $places_before [$inst getName]] ? [dict get $places_before [$inst getName]] : ""}]
    if {$before ne [$inst getLocation]} {
      dict set changed $name $net
      break
    }
  }
}
# Nets named in the detailed router's violations are routed again too.
set changed [dict merge $changed [violating_nets $report_dir/route_drc.rpt]]

destroy_wires $changed
puts "eco: [dict size $changed] nets to route again"
file delete -force $report_dir/congestion_eco.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
set overflow 0
if {[file exists $report_dir/congestion_eco.rpt]} {
  foreach line [split [read [open $report_dir/congestion_eco.rpt]] "\n"] {
    if {[string match {violation type:*} $line]} { incr overflow }
  }
}
set out [open $report_dir/overflow_eco.txt w]
puts $out "gcell edges over the adjusted capacity: $overflow"
close $out
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

repair_route_violations $report_dir/eco_drc.rpt eco
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antenna_violations ne "" && $antenna_violations > 0} { error "$antenna_violations antenna violations after the ECO" }

write_db $build_dir/eco.odb
