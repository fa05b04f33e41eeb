source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/floorplan.odb
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

source flow/spare_cells.tcl
spare_clocks
write_spare_connections $build_dir/spare_cells.txt

source flow/scan_stitch.tcl

write_db $build_dir/global.odb
write_def $build_dir/global.def
