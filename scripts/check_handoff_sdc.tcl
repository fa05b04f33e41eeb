# One mode's hand-off constraints, read as a parent's timing tool reads them: a session that holds the hand-off
# netlist, its SPEF and the kit's Liberty at one corner, and nothing of the flow. scripts/check_views.py reads
# what it prints between the markers.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set view_dir $::env(VIEW_DIR)
set process $::env(CORNER)

# LIBERTY, NETLIST AND PARASITICS
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_verilog $view_dir/magpie_tsu.v
link_design magpie_tsu
read_spef $view_dir/magpie_tsu.spef

# CONSTRAINTS
puts "BEGIN READ $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "ERROR READ $message"
}
puts "END READ"
with_output_to_variable unconstrained { check_setup -verbose -no_input_delay -unconstrained_endpoints }
puts "BEGIN UNCONSTRAINED"
puts $unconstrained
puts "END UNCONSTRAINED"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "DONE"
