# SCAN ORDER BY CLOCK LEAF
# Sourced once the clock tree is built. Each chain keeps its flops, its lockup latches and its ends; inside
# each run of one clock between them, the flops are reordered so that those on one leaf net of the tree
# follow each other, leaf after leaf in the order in which the placement-based chain first met them.
# A hop between two flops of one leaf has almost no skew, and in run R08 no such hop needed a hold buffer,
# while 45% of the hops between leaves did. A hop needs buffers when its capturing leaf is clocked later than
# its launching leaf by more than the flop's clock-to-output and wire leave over its hold time. Within each
# window of eight leaves in that order, the leaves therefore climb in clock arrival through every other leaf
# and come down through the rest, so that no hop climbs by more than two places in the window's arrival order
# and the next window starts near the arrival where this one ends. Run R15's order, from the latest arrival
# down to the earliest, put one climb over the window's whole range at every window's end. A synchronizer's first
# stage stays right ahead of its second stage. Buffers left driving nothing are removed; repair_design
# then mends the new hops' wires.
set block [ord::get_db_block]

proc scan_pin_of {inst} {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL"} { return $pin }
  if {[string match scan_lockup_* [$inst getName]]} { return [$inst findITerm D] }
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} { return "NULL" }
  foreach iterm [[$d getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_mux_* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] findITerm B1]
    }
  }
  return "NULL"
}

proc output_net_of {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm Q] }
  return [$iterm getNet]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The element behind a net, through buffers and inverters: an instance, or a port's name.
proc scan_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {![is_repeater $driver]} { return [list inst $driver] }
    set net [[$driver findITerm A] getNet]
  }
}

# The input pin nearest the chain, on the repeaters between the scan_out port and the chain, whose net feeds
# nothing but that path. A repeater whose output also feeds logic stays on the old last element: moving it
# moved a functional load onto the new last element's output (run R15).
proc port_entry_pin {bterm} {
  set net [$bterm getNet]
  set entry ""
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || ![is_repeater $driver] || ($entry ne "" && $loads > 1)} { return $entry }
    set entry [$driver findITerm A]
    set net [$entry getNet]
  }
}

proc reconnect {pin net} {
  set holder [$pin getInst]
  set held [$holder isDoNotTouch]
  $holder setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $holder setDoNotTouch $held
}

# Read without the escapes before a bus bit's brackets, as in the stitching.
proc is_first_stage {inst} {
  return [regexp {(^|[./])meta(_n)?(\[|\$|$|[./])} [string map {\\ {}} [$inst getName]]]
}

proc clock_net_name {inst} {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { return "" }
  return [[$clk getNet] getName]
}

# CLOCK ARRIVAL BY LEAF
set leaf_window 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc leaf_arrival {inst} {
  set arrival [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"] arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

# SCAN SUCCESSORS
set successor {}
foreach inst [$block getInsts] {
  set pin [scan_pin_of $inst]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set from [scan_driver [$pin getNet]]
  if {![llength $from]} { error "scan input of [$inst getName] has no driver" }
  set key [expr {[lindex $from 0] eq "port" ? [lindex $from 1] : [[lindex $from 1] getName]}]
  if {[dict exists $successor $key]} { error "$key drives two scan inputs" }
  dict set successor $key [$inst getName]
}

set cross_before 0
set cross_after 0
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  # The chain in its present order, from the scan_in port to the last element.
  set order {}
  set key "scan_in\[$chain\]"
  while {[dict exists $successor $key]} {
    set key [dict get $successor $key]
    lappend order [$block findInst $key]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set last [scan_driver [$out_port getNet]]
  if {[lindex $last 0] ne "inst" || [lindex $last 1] ne [lindex $order end]} {
    error "chain $chain does not end on scan_out\[$chain\]"
  }

  # Runs of one clock, between the lockup latches.
  set runs {}
  set run {}
  foreach inst $order {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend runs $run $inst
      set run {}
    } else {
      lappend run $inst
    }
  }
  lappend runs $run

  set new_order {}
  foreach item $runs {
    if {[llength $item] == 1 && [string match scan_lockup_* [$item getName]]} {
      lappend new_order $item
      continue
    }
    # Units: a synchronizer's two stages together, any other flop alone.
    set units {}
    for {set i 0} {$i < [llength $item]} {incr i} {
      set inst [lindex $item $i]
      if {[is_first_stage $inst] && $i + 1 < [llength $item]} {
        lappend units [list $inst [lindex $item [incr i]]]
      } else {
        lappend units [list $inst]
      }
    }
    set leaf_order {}
    set members {}
    foreach unit $units {
      set leaf [clock_net_name [lindex $unit 0]]
      if {![dict exists $members $leaf]} { lappend leaf_order $leaf }
      dict lappend members $leaf $unit
    }
    set sorted_order {}
    for {set start 0} {$start < [llength $leaf_order]} {incr start $leaf_window} {
      set window {}
      foreach leaf [lrange $leaf_order $start [expr {$start + $leaf_window - 1}]] {
        lappend window [list $leaf [leaf_arrival [lindex [dict get $members $leaf] 0 0]]]
      }
      set ascending [lsort -real -increasing -index 1 $window]
      set rising {}
      set falling {}
      for {set i 0} {$i < [llength $ascending]} {incr i} {
        if {$i % 2} { set falling [linsert $falling 0 [lindex $ascending $i 0]] } else { lappend rising [lindex $ascending $i 0] }
      }
      lappend sorted_order {*}$rising {*}$falling
    }
    foreach leaf $sorted_order {
      foreach unit [dict get $members $leaf] { lappend new_order {*}$unit }
    }
  }
  if {[llength $new_order] != [llength $order]} { error "chain $chain lost elements in reordering" }
  if {[is_first_stage [lindex $new_order end]]} { error "chain $chain would end on a synchronizer's first stage" }

  # Hops between leaves, before and after.
  foreach list [list $order $new_order] counter {cross_before cross_after} {
    set previous ""
    foreach inst $list {
      if {$previous ne "" && [clock_net_name $previous] ne [clock_net_name $inst]} { incr $counter }
      set previous $inst
    }
  }

  # Reconnect: the first element keeps the net on its scan input, each later one takes its predecessor's
  # output net, and the scan_out port's entry pin takes the last element's.
  set first_net [[scan_pin_of [lindex $order 0]] getNet]
  set entry [port_entry_pin $out_port]
  set previous ""
  foreach inst $new_order {
    set net [expr {$previous eq "" ? $first_net : [output_net_of $previous]}]
    set pin [scan_pin_of $inst]
    if {[$pin getNet] ne $net} { reconnect $pin $net }
    set previous $inst
  }
  set last_net [output_net_of $previous]
  if {$entry eq ""} {
    if {[$out_port getNet] ne $last_net} {
      $out_port disconnect
      $out_port connect $last_net
    }
  } elseif {[$entry getNet] ne $last_net} {
    reconnect $entry $last_net
  }
  incr chain
}

# Repeaters left driving nothing go, with the nets that only they drove.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL"} continue
    if {[llength [$out getBTerms]]} continue
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set again 1
  }
}
puts "scan reorder: $chain chains, hops between clock leaves $cross_before before, $cross_after after;\
  $removed repeaters removed"
