# Scan chains of the placed design, traced from each scan_in port to its scan_out port through the scan
# inputs: chain count, balance, lockup latches at changes of clock, chain ends, and the scan enable's tree.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
read_def $::env(CHECK_DEF)

set chain_count 16
set max_imbalance 0.10
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# The clock port behind a pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {[dict exists $clock_roots $key]} { return [dict get $clock_roots $key] }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set root [clock_root $input]
          break
        }
      }
      break
    }
  }
  dict set clock_roots $key $root
  return $root
}
set clock_roots {}

# The scan or lockup input that a net feeds, searched through repair buffers and inverters.
proc next_stage {net} {
  set queue [list $net]
  set seen {}
  set ports {}
  while {[llength $queue] && [dict size $seen] < 256} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} { return [list pin $iterm] }
      if {$pin eq "B1" && [string match scan_mux_* [$inst getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D"} { return [list pin $load] }
        }
      }
      # Repair leaves buffers, delay cells and inverter pairs on the chains.
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
    }
  }
  # A chain's last flop also feeds functional outputs through inverters: its scan output wins.
  foreach bterm $ports {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  if {[llength $ports]} { return [list port [lindex $ports 0]] }
  return ""
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
  set net [$port getNet]
  set flops 0
  set latches 0
  set clock ""
  set last ""
  set ended 0
  while {$net ne "NULL" && $flops < 100000} {
    lassign [next_stage $net] kind stage
    if {$stage eq ""} { fail "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
    if {$kind eq "port"} {
      if {[$stage getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends on [$stage getName]" }
      set ended 1
      break
    }
    set inst [$stage getInst]
    set master [[$inst getMaster] getName]
    set domain [clock_root [$inst findITerm CLK]]
    if {[string match DLL* $master]} {
      incr latches
      set latch_domain $domain
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$clock ne "" && $domain ne $clock} {
      if {!$latches || $latch_domain ne $clock} { fail "chain $chain changes from $clock to $domain at [$inst getName] without a lockup latch" }
    }
    set latches 0
    set clock $domain
    dict set on_chain [$inst getName] $chain
    incr flops
    set last $inst
    set output [$inst findITerm QN]
    set net [$output getNet]
  }
  if {!$ended} continue
  if {$last ne "" && [regexp {(^|[./])meta(_n)?(\[|\$|$|[./])} [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $flops
}

set scan_flops 0
set spare_flops 0
set spare_chains {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFFASR)} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { fail "scan flop [$inst getName] is on no chain" }
    if {[string match spare_cell_* [$inst getName]]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} { dict incr spare_chains [dict get $on_chain [$inst getName]] }
    }
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr plain_flops }
}

puts "CHECK [llength $lengths] chains, lengths [lsort -integer $lengths], $scan_flops scan flops, $plain_flops flops off the chains"
puts "CHECK $spare_flops spare flops, [tcl::mathop::+ 0 {*}[dict values $spare_chains]] of them on [dict size $spare_chains] chains"
if {[llength $lengths] != $chain_count} {
  fail "[llength $lengths] complete chains, not $chain_count"
} elseif {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set imbalance [expr {double($longest - $shortest) / $shortest}]
  puts [format "CHECK balance: longest %d, shortest %d, spread %.1f%% (limit %.0f%%)" $longest $shortest [expr {100 * $imbalance}] [expr {100 * $max_imbalance}]]
  if {$imbalance > $max_imbalance} { fail "chains differ by more than [expr {100 * $max_imbalance}]%" }
}

# SCAN ENABLE TREE
set enable_net [[$block findBTerm scan_en] getNet]
set direct [llength [$enable_net getITerms]]
puts "CHECK scan_en port drives $direct pins directly"
if {$direct > 64} { fail "scan_en has no buffer tree: $direct loads on the port's net" }

if {$failures} {
  puts "FAIL scan: $failures findings"
  exit 1
}
puts "PASS scan"
