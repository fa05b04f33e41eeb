# Walker loop endpoints of the placed design: every register inside u_view*/u_walker whose data comes from a
# u_view*/u_walker register, with its setup slack at SS (CORNER=ss, written to WALKER_TSV) and its hold slack
# at FF (CORNER=ff, joined with the SS file into the report). Estimated parasitics from the placement, or
# with SPEF set, the routed design's extracted parasitics and its built clock tree.
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set table $::env(WALKER_TSV)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
set process [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_def $::env(CHECK_DEF)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$routed} {
  read_spef $::env(SPEF)
  puts "CHECK parasitics extracted from $::env(SPEF), clocks propagated"
} else {
  estimate_parasitics -placement
  puts "CHECK parasitics estimated from the placement, ideal clocks"
}

# One search forward from every walker register's output finds the loop's ends.
set walker {^u_view[01][./]u_walker[./]}
set outputs {}
foreach register [all_registers -cells] {
  if {![regexp $walker [get_full_name $register]]} continue
  lappend outputs {*}[get_pins -of_objects $register -filter "direction == output"]
}
set endpoints {}
foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[regexp $walker $name] && [regexp {/D$} $name]} { lappend endpoints $name }
}
set endpoints [lsort -unique $endpoints]
if {![llength $endpoints]} {
  puts "FAIL walker: no walker loop endpoint found"
  exit 1
}

if {$corner eq "ss"} {
  set out [open $table w]
  foreach pin $endpoints {
    puts $out "$pin\t[get_property [get_pins $pin] slack_max]"
  }
  close $out
  puts "CHECK [llength $endpoints] walker loop endpoints timed at SS"
  exit 0
}

# FF PASS: join with the SS table and judge
set setup {}
set in [open $table r]
foreach line [split [string trim [read $in]] "\n"] {
  lassign [split $line "\t"] pin slack
  dict set setup $pin $slack
}
close $in
set rows {}
foreach pin $endpoints {
  set hold [get_property [get_pins $pin] slack_min]
  set late [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : "missing"}]
  lappend rows [list $pin $late $hold]
}
puts [format "%-70s %12s %12s" endpoint "setup SS ps" "hold FF ps"]
set failures 0
foreach row [lsort -real -index 1 $rows] {
  lassign $row pin late hold
  puts [format "  %-68s %12.1f %12.1f" $pin $late $hold]
  if {$late < 0} { incr failures }
}
set worst_setup [lindex [lsort -real -index 1 $rows] 0 1]
set worst_hold [lindex [lsort -real -index 2 $rows] 0 2]
puts [format "CHECK %d walker loop endpoints, worst setup %.1f ps at SS, worst hold %.1f ps at FF" [llength $rows] $worst_setup $worst_hold]
if {$failures} {
  puts "FAIL walker: $failures loop endpoints miss setup at SS"
  exit 1
}
puts "PASS walker"
