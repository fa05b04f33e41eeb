# HAND-OFF CONSTRAINTS
# One mode's constraints as a parent's timing tool reads them: every command resolved on the released layout,
# with propagated clocks and each port delay counted from the register clock pin that the budget helper picks.
# The routed DEF is read, as sign-off reads it. The three corners are loaded together, so that the pin is the one nearest the mean arrival at every corner.
source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
read_def $build_dir/magpie_tsu.def
define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}
read_spef $build_dir/magpie_tsu.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# DRIVING CELLS
# The writer names the library of the corner that it holds first, which a session at another corner lacks. The
# cell's name alone serves every corner.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file

# REFERENCE PINS
# Each clock's chosen pin against the mean arrival at the port registers, at each corner.
set table [open $::env(HANDOFF_PINS) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set outside [at_mean_arrival $clock]
  set index [lsearch $outside -reference_pin]
  if {$index < 0} { error "$clock has no reference pin" }
  set pin [lindex $outside $index+1]
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set own [dict get $pins $pin $corner]
    puts $table [format "%s %s %s mean %.2f pin %.2f offset %+.2f ps, %d registers" $clock $corner \
      [get_full_name $pin] [sta::time_sta_ui $mean] [sta::time_sta_ui $own] [sta::time_sta_ui [expr {$own - $mean}]] \
      [dict size $pins]]
  }
}
close $table
