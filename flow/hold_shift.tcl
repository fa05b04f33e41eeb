source flow/settings.tcl
set corners {slow typical fast}
source flow/libraries.tcl
source flow/hold_prune.tcl
read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/magpie_tsu_shift.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads

# HOLD BUFFERS IN SHIFT MODE
# The routed ECO removes hold buffers that the routed design does not need in either mode, but one session
# holds one mode's constraints. This session judges every chain in shift mode on the routed wires, at the
# ECO's margin and every corner, and writes how many buffers each chain can lose as far as shift goes.
set report_dir $build_dir/reports
file mkdir $report_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/hold_shift.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/hold_shift.spef
}
hold_prune $eco_hold_margin $corners $report_dir/hold_shift.txt {} $build_dir/hold_shift_fits.txt
