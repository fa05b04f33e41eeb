# HAND-OFF VIEWS
# The routed block's Liberty model at one corner, and with VIEW_LEF set, its LEF abstract. Each corner
# runs in a session of its own: with both corners loaded, a fast model takes slow clock-to-output delays,
# which would hide hold misses at the chip level. The constraints are the functional ones without the
# ports' driving cells, so that no arc counts the driver of the chip level.
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set corners $corner
source flow/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl
read_spef $build_dir/magpie_tsu.spef

set process [dict get {slow SS fast FF} $corner]
write_timing_model -library_name magpie_tsu_$process -cell_name magpie_tsu $::env(VIEW_LIB)

# LEF ABSTRACT
# Shapes near each other merge into obstructions, layer by layer, so that the notch stays open on
# every layer that the block does not use there.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef $::env(VIEW_LEF)
}
