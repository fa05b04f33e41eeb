# ROUTER VIOLATION REPAIR
# Shared by the detailed route and the routed ECO. Signals route on M2 to M7 and reach M1 pins by vias
# alone (see the detailed route stage), so every round below routes with M2 as its bottom layer.

# The nets named in a router violation report.
proc violating_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} { return $nets }
  set in [open $report r]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $name $net }
      }
    }
  }
  close $in
  return $nets
}

# Each violation of a report as {sources x0 y0 x1 y1}, in microns. A report line that names no sources
# or box while the report holds a violation is an error, so that no violation goes unread.
proc router_violations {report} {
  set found {}
  if {![file exists $report]} { return $found }
  set in [open $report r]
  set sources ""
  set open_violation 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^violation type:} $line]} {
      if {$open_violation} { error "router report $report: a violation without a box" }
      set open_violation 1
      set sources ""
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend found [list $sources $x0 $y0 $x1 $y1]
      set open_violation 0
    }
  }
  close $in
  if {$open_violation} { error "router report $report: a violation without a box" }
  return $found
}

proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

proc reroute {nets report} {
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# The cells, other than those that a violation blames, that hold a pin of a violating net within 0.1 um
# of the violation's box.
proc hemmed_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.1 * $dbu)}]
  set cells {}
  foreach violation [router_violations $report] {
    lassign $violation sources x0 y0 x1 y1
    set blamed {}
    foreach source $sources {
      if {[regexp {^inst:(.+)$} $source -> name]} { lappend blamed [string map [list "\\" ""] $name] }
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $blamed || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {[$box xMin] - $margin > $x1 * $dbu || [$box xMax] + $margin < $x0 * $dbu} continue
        if {[$box yMin] - $margin > $y1 * $dbu || [$box yMax] + $margin < $y0 * $dbu} continue
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# First up to three rounds for the nets that the router left with violations, each from fresh wires.
# A pin at a cell's edge that abuts another cell's M2 can have no clean via access (run R12: OAI31xp67
# _130414_ pin A1 beside a scan flop kept two end-of-line violations on M2 through every round). Such a
# cell is then mirrored in its place, which takes the pin away from that edge, and every net on it is
# routed again, in up to two rounds. The cell keeps its site, so the placement stays legal.
proc repair_route_violations {report stage} {
  for {set round 1} {$round <= 3} {incr round} {
    set remaining [violating_nets $report]
    if {![dict size $remaining]} return
    puts "$stage: round $round, [dict size $remaining] nets with violations routed again"
    reroute $remaining $report
  }
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  for {set round 1} {$round <= 2} {incr round} {
    if {![llength [router_violations $report]]} return
    set cells [hemmed_cells $report]
    if {![dict size $cells]} return
    set nets {}
    foreach inst [dict values $cells] {
      set orient [$inst getOrient]
      if {![dict exists $mirror $orient]} { error "$stage: cell [$inst getName] has orientation $orient" }
      set location [$inst getLocation]
      $inst setOrient [dict get $mirror $orient]
      $inst setLocation {*}$location
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
    }
    puts "$stage: mirror round $round, cells [lsort [dict keys $cells]], [dict size $nets] nets routed again"
    check_placement
    reroute $nets $report
  }
}
