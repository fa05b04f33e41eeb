# ECO PROCEDURES
# The edit, placement and routing procedures of release 1.3's rate limit ECO (commit 562a948), kept for a later
# ECO on release 1.4's base. A script that sources this file first reads the routed database and sets the
# globals that the procedures read: block and db (the database), new_cells and anchors (empty at the start),
# status_before (each start cell's placement status), report_dir, build_dir, platform_dir and corners. The
# routed hold recovery stage uses changed_nets, route_changed and net_pins; the edit commands have not run
# since release 1.3.

# A net's pins as sorted names, so that a net whose pins change can be found and routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc existing_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc pin_net {inst_name pin} {
  set iterm [[existing_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  return [[$iterm getNet] getName]
}

# The output net of register NAME, which is its QN (the register's value inverted).
proc qn {name} { return [pin_net $name QN] }

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $name
}

# cell NAME MASTER PIN NET ...: a new instance with its pins connected to nets, created where missing. The
# database holds a register's bus bit with its brackets escaped, as the netlist reader stored the others, so
# that the netlist and parasitics writers give the new registers the form of the existing ones.
proc cell {name master args} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no cell $master" }
  set inst [odb::dbInst_create $::block $lib_master [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  foreach {pin net_name} $args {
    if {$net_name eq $name} { error "eco: cell $name would share its name with a net" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect [existing_net [net $net_name]]
  }
  lappend ::new_cells $name
  return $name
}

proc near {name args} {
  foreach other $args { existing_inst $other }
  dict set ::anchors $name $args
}

# move INSTANCE PIN NET: the pin leaves its net for another.
proc move {inst_name pin net_name} {
  set iterm [[existing_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [existing_net [net $net_name]]
}

# Supplies of the new cells
proc supply_new {} {
  foreach name $::new_cells {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} { $iterm connect [existing_net $::power_net] }
      if {$type eq "GROUND"} { $iterm connect [existing_net $::ground_net] }
    }
  }
}

# A scan flop of the patched RTL's name, clocked from the leaf net of its neighbour and given its scan enable.
proc scan_flop {name d q_n neighbour} {
  set clock [pin_net $neighbour CLK]
  set enable [pin_net $neighbour SE]
  cell $name SDFHx1_ASAP7_75t_L CLK $clock D $d QN $q_n SE $enable
}

# A group of new flops joins a chain just ahead of flop NEXT, in the order given. Each group has an even
# number of flops, so the chain keeps its inversion. Hold buffers on the hop into NEXT stay in front of NEXT,
# where that hop's clock skew needs them.
proc stitch {names next} {
  set previous [pin_net $next SI]
  set first_buffer ""
  while {1} {
    set driver ""
    foreach iterm [[existing_net $previous] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set first_buffer [$driver getName]
    set previous [pin_net $first_buffer A]
  }
  foreach name $names {
    [[$::block findInst $name] findITerm SI] connect [existing_net $previous]
    set previous [qn $name]
  }
  if {$first_buffer eq ""} {
    move $next SI $previous
  } else {
    move $first_buffer A $previous
  }
}

# Start cells are locked while the legaliser runs and get their own status back afterwards.
proc legalize_new {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::status_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::status_before $name]} { $inst setPlacementStatus [dict get $::status_before $name] }
  }
  check_placement
}

# Nets with a new pin list, or with a cell that legalisation moved, lose their wires and are routed again.
proc changed_nets {pins_before places_before} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $places_before [$inst getName]] ? [dict get $places_before [$inst getName]] : ""}]
      if {$before ne [$inst getLocation]} {
        dict set changed $name $net
        break
      }
    }
  }
  return $changed
}

proc route_changed {round pins_before places_before} {
  set report_dir $::report_dir
  set changed [changed_nets $pins_before $places_before]
  destroy_wires $changed
  puts "eco: round $round routes [dict size $changed] nets"
  file delete -force $report_dir/congestion_$round.rpt
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt
  set overflow 0
  if {[file exists $report_dir/congestion_$round.rpt]} {
    foreach line [split [read [open $report_dir/congestion_$round.rpt]] "\n"] {
      if {[string match {violation type:*} $line]} { incr overflow }
    }
  }
  set out [open $report_dir/overflow_$round.txt w]
  puts $out "gcell edges over the adjusted capacity: $overflow"
  close $out
  detailed_route -output_drc $report_dir/$round\_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  repair_route_violations $report_dir/$round\_drc.rpt $round
  set antenna_violations [check_antennas -report_file $report_dir/$round\_antenna.rpt]
  if {$antenna_violations ne "" && $antenna_violations > 0} { error "$antenna_violations antenna violations after $round" }
}

proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# The new paths get hold buffers at the routed ECO's margin, and setup is repaired where the change broke
# it. Only the new cells and the repair's own buffers are legalised; the rest keeps its place.
proc net_state {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  set places {}
  foreach inst [$::block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  return [list $pins $places]
}

proc overflow_of {path} {
  if {![file exists $path]} { return "no report" }
  if {![regexp {: ([0-9]+)} [read [open $path]] -> count]} { return "no report" }
  return $count
}

proc violations_of {path} {
  if {![file exists $path]} { return "no report" }
  set count 0
  foreach line [split [read [open $path]] "\n"] {
    if {[string match {violation type:*} $line]} { incr count }
  }
  return $count
}
