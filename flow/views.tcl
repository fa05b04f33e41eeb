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

# CLOCK ARRIVAL
# The port budgets count from the mean arrival at the port registers, which the integration tables need
# beside the model's arcs.
set arrival [open $::env(VIEW_ARRIVAL) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $arrival [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $arrival

# SRAM REACH
# Ports whose cone reaches an SRAM pin with no register between, so that their arcs rest on the SRAMs'
# typical models. A clock port reaches the SRAM clock pins through the tree.
if {[info exists ::env(VIEW_SRAM_PORTS)]} {
  set sram_masters {fakeram_256x64 fakeram7_64x28}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports [concat [all_inputs] [all_outputs]]
  set reach [open $::env(VIEW_SRAM_PORTS) w]
  set data_reach 0
  foreach name [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set found [get_fanout -from $port -endpoints_only]
    } else {
      set found [get_fanin -to $port -startpoints_only]
    }
    set sram_pins {}
    foreach pin $found {
      if {[get_property $pin is_port]} continue
      if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
        lappend sram_pins [get_full_name $pin]
      }
    }
    if {![llength $sram_pins]} continue
    set kind [expr {$name in $clock_ports ? "clock" : "data"}]
    if {$kind eq "data"} { incr data_reach }
    set sram_pins [lsort -dictionary $sram_pins]
    puts $reach "$name $direction $kind reaches [lindex $sram_pins 0], [llength $sram_pins] SRAM pins in all"
  }
  if {!$data_reach} { puts $reach "no data port reaches an SRAM pin" }
  puts $reach "[llength $ports] ports checked"
  close $reach
}

set process [dict get {slow SS fast FF} $corner]
write_timing_model -library_name magpie_tsu_$process -cell_name magpie_tsu $::env(VIEW_LIB)

# MODEL AREA
# The writer gives the area of the cells and macros inside. A parent's area report takes a hard macro's area as
# the floor that it covers, which is the L, since the notch is the rasterizer's.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { lappend notch $box }
}
if {[llength $notch] != 1} { error "expected one blockage at the die's upper right corner, found [llength $notch]" }
set notch [lindex $notch 0]
set micron [$block getDbUnitsPerMicron]
set footprint [expr {([$die dx] * double([$die dy]) - [$notch getDX] * double([$notch getDY])) / ($micron * $micron)}]
set model [open $::env(VIEW_LIB)]
set text [read $model]
close $model
set found [regsub -all -line {^(\s*area\s*:\s*)[-+0-9.eE]+(\s*;)} $text "\\1[format %.4f $footprint]\\2" text]
if {$found != 1} { error "the model holds $found area statements, not one" }
set model [open $::env(VIEW_LIB) w]
puts -nonewline $model $text
close $model
puts [format "model area %.4f um2, the L" $footprint]

# LEF ABSTRACT
# The raw abstract, whose obstructions scripts/abstract_lef.py redraws over the L.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef $::env(VIEW_LEF)
}
