source flow/settings.tcl
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design magpie_tsu

# SYNTHESIZED NETLIST WITH THE SPARES
# The spare cells exist only from the floorplan on, so the synthesized netlist gets the same instances, with
# the same ties, scan enable and clock nets, before the equivalence check compares the final netlist with it.
# Their scan enables go to the scan_en port, whose buffer tree the layout added, and their scan inputs stay
# open: the check holds scan_en at 0.
set db [ord::get_db]
set block [ord::get_db_block]
set in [open $build_dir/spare_cells.txt r]
set count 0
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  lassign $line name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "synth spares: cannot create $name ($master)" }
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$pin eq "SE"} { set net [[$block findBTerm scan_en] getNet] }
    if {$net eq "NULL"} {
      if {![string match spare_cell_* $net_name]} { error "synth spares: $name/$pin is on $net_name, which the synthesized netlist lacks" }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  incr count
}
close $in
if {!$count} { error "synth spares: no spare cells in $build_dir/spare_cells.txt" }
write_verilog $build_dir/synth_spares.v
puts "synth spares: $count spare cells added to the synthesized netlist"
