source flow/settings.tcl
set corners fast
source flow/libraries.tcl
source flow/route_repair.tcl
source flow/eco_lib.tcl

# One session a mode: the functional inputs after the routed ECO, then the scan inputs in shift mode.
set mode $::env(PORT_HOLD_MODE)
set round [dict get {func port_hold shift port_hold_shift} $mode]
read_db $build_dir/[dict get {func eco.odb shift port_hold.odb} $mode]
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set report_dir $build_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]

# INPUT PORT HOLD AT FF
# The port budgets count from the register that the constraints pick nearest the mean clock arrival when they
# are read, over every corner loaded. Sign-off reads the parasitics first and times one corner a session, and
# so does this session, so that it picks sign-off's register: a pick made before the parasitics are read, or
# with SS loaded too, was clocked up to 9 ps apart from it at FF (runs R28 and R30). The paths from the input
# ports to their first registers get the ECO's margin on the routed wires. Every other net is left as it is.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$round.spef
read_spef $build_dir/$round.spef
read_sdc constraints/magpie_tsu_$mode.sdc
read_spef $build_dir/$round.spef

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Nets from the data inputs through logic up to the first registers
set clock_ports {gpu_clk cfg_clk gpu_rst_n cfg_rst_n scan_en}
set cone {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $cone [$net getName]]} continue
  dict set cone [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {![dict exists $cone [$net getName]]} { lappend kept [$net getName] }
}
puts "port hold: $mode mode, [dict size $cone] nets on the input ports' paths"

set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before {}
set status_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set buffers_before [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]

remove_fillers
global_route -start_incremental
set_dont_touch [get_nets $kept]
repair_timing -hold -hold_margin $port_hold_margin -hold_missed_only -max_buffer_percent 2
unset_dont_touch [get_nets $kept]
legalize_new
route_changed $round $pins_before $places_before
set buffers_after [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
puts "port hold: $mode mode, [expr {$buffers_after - $buffers_before}] hold buffers added"

write_db $build_dir/$round.odb
