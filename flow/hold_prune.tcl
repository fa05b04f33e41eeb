# HOLD BUFFER REMOVAL
# Sourced by a stage after its parasitics are estimated and before its own hold repair, with every corner
# loaded. A chain of hold buffers (hold*) that ends on timing endpoints loses the buffers nearest its driver
# for as long as every endpoint keeps hold_keep_margin ps of hold slack without them at every corner. A chain
# that drives logic rather than endpoints, crosses clocks, runs through a lockup latch or branches between its
# buffers stays whole. Writes hold_prune_report.

proc hold_prune_is_buffer {inst} { string match hold* [$inst getName] }

proc hold_prune_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc hold_prune_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Earliest arrival of either edge at a pin at one corner, in ps.
proc hold_prune_early {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set times {}
  foreach {- early} [regexp -all -inline {[rf] (-?[0-9.]+):} $text] { lappend times $early }
  if {![llength $times]} { error "no arrival at [get_full_name $pin] at $corner" }
  return [tcl::mathfunc::min {*}$times]
}

# A data input with a hold check of its own: a flop's D or SI, a clock gate's enable, a latch's D, an SRAM input.
proc hold_prune_endpoint {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return 1 }
  set cell [$master getName]
  if {[regexp {^(SDF|DFF)} $cell]} { return [expr {$name in {D SI}}] }
  if {[regexp {^ICG} $cell]} { return [expr {$name eq "ENA"}] }
  return 0
}

# LIMITS reads, for each chain by its first buffer, how many buffers another mode's session found removable
# (hold_prune_fits); the chain then loses no more than that.
# With FITS_PATH, nothing is removed: each chain's removable count is written there instead, and a chain whose
# endpoints this mode does not time may lose every buffer as far as this mode goes.
proc hold_prune {margin corners report_path {limits {}} {fits_path ""}} {
  set block [ord::get_db_block]
  set fits {}

  # CHAINS
  # From each last buffer back to the first, which a plain driver feeds.
  set chains {}
  set kept [dict create logic 0 branch 0 lockup 0 clocks 0 margin 0 unconstrained 0 other_mode 0]
  foreach inst [$block getInsts] {
    if {![hold_prune_is_buffer $inst]} continue
    set out_net [[$inst findITerm Y] getNet]
    set loads [hold_prune_loads $out_net]
    if {[llength [lsearch -all -inline -not [lmap load $loads { hold_prune_is_buffer [$load getInst] }] 0]]} continue
    set buffers [list $inst]
    set ok 1
    while {1} {
      set in_net [[[lindex $buffers 0] findITerm A] getNet]
      set driver [hold_prune_driver $in_net]
      if {$driver eq "" || ![hold_prune_is_buffer [$driver getInst]]} break
      if {[llength [hold_prune_loads $in_net]] != 1 || [llength [$in_net getBTerms]]} { set ok 0 }
      set buffers [linsert $buffers 0 [$driver getInst]]
    }
    if {!$ok} { dict incr kept branch; continue }
    if {[llength [$out_net getBTerms]] || [lsearch -exact [lmap load $loads { hold_prune_endpoint $load }] 0] >= 0} {
      dict incr kept logic
      continue
    }
    if {$driver eq "" || [string match scan_lockup_* [[$driver getInst] getName]]
        || [llength [lsearch -all [lmap load $loads { string match scan_lockup_* [[$load getInst] getName] }] 1]]} {
      dict incr kept lockup
      continue
    }
    lappend chains [list $buffers $loads]
  }

  # SLACK WITHOUT THE BUFFERS
  # Taking the first k buffers away takes the delay from the first buffer's input to the (k+1)th buffer's
  # input, or to each endpoint when the whole chain goes, off every endpoint's slack.
  set removals {}
  set removed_chains 0
  foreach chain $chains {
    lassign $chain buffers loads
    set load_pins [lmap load $loads { get_pins "[get_full_name [get_cells [[$load getInst] getName]]]/[[$load getMTerm] getName]" }]
    set head [get_pins "[get_full_name [get_cells [[lindex $buffers 0] getName]]]/A"]
    set count [llength $buffers]
    set best 0
    set usable 1
    foreach corner $corners {
      set ends [find_timing_paths -path_delay min -corner $corner -to $load_pins -group_path_count [llength $load_pins] \
        -endpoint_path_count 1]
      if {[llength $ends] != [llength $load_pins]} {
        set usable 0
        dict incr kept unconstrained
        if {[llength $ends] == 0 && $fits_path ne ""} { dict set fits [[lindex $buffers 0] getName] $count }
        break
      }
      set slacks {}
      foreach end $ends {
        if {[get_name [get_property $end startpoint_clock]] ne [get_name [$end target_clk]]} { set usable 0 }
        lappend slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
      }
      if {!$usable} { dict incr kept clocks; break }
      set head_time [hold_prune_early $head $corner]
      set fit 0
      for {set k 1} {$k <= $count} {incr k} {
        set worst 1e9
        foreach pin $load_pins {
          set next [expr {$k < $count ? [get_pins "[get_full_name [get_cells [[lindex $buffers $k] getName]]]/A"] : $pin}]
          set saved [expr {[hold_prune_early $next $corner] - $head_time}]
          set worst [expr {min($worst, [dict get $slacks [get_full_name $pin]] - $saved)}]
        }
        if {$worst < $margin} break
        set fit $k
      }
      set best [expr {$corner eq [lindex $corners 0] ? $fit : min($best, $fit)}]
      if {!$best} break
    }
    set first [[lindex $buffers 0] getName]
    if {!$usable} {
      if {$fits_path ne "" && ![dict exists $fits $first]} { dict set fits $first 0 }
      continue
    }
    if {$fits_path ne ""} {
      dict set fits $first $best
      continue
    }
    if {[llength $limits]} {
      if {![dict exists $limits $first]} { error "hold buffer chain at $first has no limit from the other mode" }
      if {[dict get $limits $first] < $best} { dict incr kept other_mode }
      set best [expr {min($best, [dict get $limits $first])}]
    }
    if {!$best} { dict incr kept margin; continue }
    if {$best == $count} { incr removed_chains }
    foreach inst [lrange $buffers 0 [expr {$best - 1}]] { lappend removals [$inst getName] }
  }

  if {$fits_path ne ""} {
    set out [open $fits_path w]
    dict for {first fit} $fits { puts $out "$first $fit" }
    close $out
    puts "hold buffer chains judged: [dict size $fits], removable buffers [tcl::mathop::+ 0 {*}[dict values $fits]]"
    return
  }

  # REMOVAL
  set before [llength [$block getInsts]]
  if {[llength $removals]} {
    remove_buffers {*}$removals
  }
  set gone [expr {$before - [llength [$block getInsts]]}]
  if {$gone != [llength $removals]} { error "[llength $removals] hold buffers chosen for removal, $gone removed" }
  set out [open $report_path w]
  puts $out "hold buffers removed: $gone, from [llength $chains] chains on endpoints ($removed_chains removed whole), margin $margin ps at $corners"
  dict for {reason count} $kept { puts $out "chains kept whole, $reason: $count" }
  close $out
  puts "hold buffers removed: $gone"
}

# The removable count of each chain as hold_prune wrote it with a fits path.
proc hold_prune_read_fits {path} {
  set limits {}
  set in [open $path r]
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) ([0-9]+)$} $line -> first fit]} { error "$path: unreadable line '$line'" }
    dict set limits $first $fit
  }
  close $in
  if {![dict size $limits]} { error "$path: no chains" }
  return $limits
}
