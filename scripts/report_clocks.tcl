# Clock trees of a layout after the tree is built, read from its DEF, at one corner a session (CORNER = ss, tt
# or ff): insertion delay and skew of each clock, the spread of the port registers' arrivals about the mean
# against the sign-off limit (5% of the period or 30 ps, whichever is more), and at tt the worst clock pin
# slew against the 60 ps allowed there. Parasitics come from SPEF where given, else from the placement.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
set corner $::env(CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]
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
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set slew_limit 60.0
set ps 1e12
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Registers that a port path starts or ends at.
set port_registers {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} continue
  dict set port_registers [file dirname $name] 1
}

# INSERTION DELAY AND SKEW
puts [format "%-8s %-8s %6s %9s %9s %9s %9s %10s %9s %7s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "port regs" "spread ps" "limit"]
foreach clock {gpu_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    fail "$clock has no propagated arrivals at its registers"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  if {[dict size $means] != 1} { fail "$clock: [dict size $means] corners where one is loaded" }
  set times {}
  set spread 0.0
  set worst ""
  set counted 0
  set mean [expr {[lindex [dict values $means] 0] * $ps}]
  dict for {pin arrivals} $pins {
    if {[dict size $arrivals] != 1} continue
    set time [expr {[lindex [dict values $arrivals] 0] * $ps}]
    lappend times $time
    set owner [file dirname [get_full_name $pin]]
    if {[dict exists $port_registers $owner]} {
      incr counted
      if {abs($time - $mean) > $spread} {
        set spread [expr {abs($time - $mean)}]
        set worst [get_full_name $pin]
      }
    }
  }
  if {![llength $times]} {
    fail "$clock has no arrival at $corner"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-8s %-8s %6d %9.1f %9.1f %9.1f %9.1f %10d %9.1f %7.1f" $clock $corner [llength $times] \
    $low $mean $high [expr {$high - $low}] $counted $spread $limit]
  if {$spread > $limit} { fail "$clock at $corner: port register $worst is [format %.1f $spread] ps from the mean" }
}

# PATH SKEW
report_clock_skew -setup -digits 1

# CLOCK PIN SLEW
# Judged at tt, where the limit stands; the other corners print their worst pin only.
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} { lappend over [get_full_name $pin] }
}
puts [format "CHECK clock pin slew at %s: worst %.1f ps at %s, %d pins over %.0f ps" $corner $worst_slew $worst_pin \
  [llength $over] $slew_limit]
if {$corner eq "tt" && [llength $over]} {
  foreach pin [lrange [lsort $over] 0 19] { puts "OVER $pin" }
  fail "[llength $over] register clock pins over $slew_limit ps at tt"
}

if {$failures} {
  puts "FAIL clocks at $corner: $failures findings"
  exit 1
}
puts "PASS clocks at $corner"
