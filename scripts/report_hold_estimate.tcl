# Hold slack of every endpoint under a bound as a layout stage sees it: the stage's database, both corners in
# one session and the stage's parasitic estimate (EST = placement, global_routing or a SPEF file). Written to
# HOLD_ALL at the fast corner, to compare with the sign-off extraction.
source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(EST) in {placement global_routing}} {
  if {$::env(EST) eq "global_routing"} {
    foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
    global_route
  }
  estimate_parasitics -$::env(EST)
} else {
  foreach corner $corners { read_spef -corner $corner $::env(EST) }
}

set slack_bound 80
set out [open $::env(HOLD_ALL) w]
foreach end [find_timing_paths -path_delay min -corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}] -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_bound] {
  puts $out "[string map {\\ {}} [get_full_name [$end pin]]]\t[format %.2f [expr {[$end slack] * 1e12}]]"
}
close $out
