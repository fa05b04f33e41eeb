source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/global.odb
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers

# PLACEMENT REPAIR
# Slew, capacitance, fanout and long wires, which also builds the scan enable's buffer tree and drives the
# chain ends across to the scan pins.
estimate_parasitics -placement
repair_design -max_wire_length 150

write_db $build_dir/repair.odb
write_def $build_dir/repair.def
