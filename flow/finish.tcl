source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/report.tcl
read_db $build_dir/port_hold_shift.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_thread_count $threads

# FILL
# Plain fillers in every gap of the rows; decap cells placed after routing could break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/final.odb
write_def $build_dir/magpie_tsu.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/magpie_tsu.v

# ROUTED TIMING
# One extraction serves both corners, as the kit has one set of rules.
set report_dir $build_dir/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/magpie_tsu.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/magpie_tsu.spef
}
# The constraints follow the parasitics, as in sign-off, so that the port budgets count from a register picked
# on the routed wires.
read_sdc constraints/magpie_tsu_func.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/magpie_tsu.spef
}

# ROUTER FIGURES
# Counted from the reports of the routing stages, so that the final summary holds them all.
proc count_lines {path pattern} {
  if {![file exists $path]} { return "no report" }
  set count 0
  foreach line [split [read [open $path]] "\n"] {
    if {[string match $pattern $line]} { incr count }
  }
  return $count
}
# The routing stages write their overflow counts; a missing count reads as no report.
proc overflow_of {path} {
  if {![file exists $path]} { return "no report" }
  if {![regexp {: ([0-9]+)} [read [open $path]] -> count]} { return "no report" }
  return $count
}
# Signal nets with two or more pins and no wire, and supply pins on no supply net.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { incr unsupplied }
  }
}
report_stage final [list \
  "unrouted nets: $unrouted" \
  "unconnected supply pins: $unsupplied" \
  "global route: [overflow_of $report_dir/overflow_global_route.txt] gcell edges over the adjusted capacity" \
  "ECO global route: [expr {max([overflow_of $report_dir/overflow_eco.txt], [overflow_of $report_dir/overflow_port_hold.txt], [overflow_of $report_dir/overflow_port_hold_shift.txt])}] gcell edges over the adjusted capacity" \
  "detailed route: [count_lines $report_dir/route_drc.rpt {violation type:*}] violations" \
  "routed ECO: [expr {[count_lines $report_dir/eco_drc.rpt {violation type:*}] + [count_lines $report_dir/port_hold_drc.rpt {violation type:*}] + [count_lines $report_dir/port_hold_shift_drc.rpt {violation type:*}]}] violations" \
  "antennas: [count_lines $report_dir/antenna.rpt {*violat*}] report lines on violations"]
