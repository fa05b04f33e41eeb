# SPARE CELL GROUPS
# Groups of spare cells on a square grid over the L, each in one row, so that a later fix can be made in
# metal. Every data input of a spare gate is tied through a tie cell of its group and every gate output is
# left open. A spare register is a scan flop like the others: only its D is tied, its scan enable is on
# scan_en, the stitcher takes it into a chain, and its clock is hung on a gated branch after global
# placement (spare_clocks below).

proc spare_master {kind} {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} { error "spare cells: no cell ${kind}_ASAP7_75t_$::spare_flavour" }
  return $master
}

# Free spans of each row in database units, between the cells already placed in it (taps, end caps), as
# {row centre spans}.
proc row_free_spans {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict lappend taken [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    set start [$box xMin]
    set cells [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $cells] {
      lassign $span x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
      if {$x0 > $start} { lappend spans [list $start $x0] }
      set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} { lappend spans [list $start [$box xMax]] }
    lappend rows [list $row [expr {([$box yMin] + [$box yMax]) / 2}] $spans]
  }
  return $rows
}

# Grid points over the core, in database units: as many columns and rows as the pitch needs to cover the core,
# spread evenly and centred, so that the points along the edges and at the corners reach as far as those
# inside.
proc spare_grid {core pitch} {
  set points {}
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}] $y]
    }
  }
  return $points
}

# The group's cells, in placement order, as {name kind}.
proc spare_group_cells {group} {
  set cells {}
  dict for {kind count} $::spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set suffix [expr {$count > 1 ? "_$index" : ""}]
      lappend cells [list [format "spare_cell_%02d_%s%s" $group [string tolower [regsub {x[0-9p]+$} $kind {}]] $suffix] $kind]
    }
  }
  return $cells
}

proc place_spare_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::spare_pitch * $dbu)}]
  set reach [expr {round($::spare_reach * $dbu)}]

  # Width of one group
  set width 0
  foreach cell [spare_group_cells 0] {
    set width [expr {$width + [[spare_master [lindex $cell 1]] getWidth]}]
  }

  # Rows with their free spans, once; spans shrink as groups take them.
  set rows [row_free_spans]

  set group 0
  set dropped 0
  foreach point [spare_grid $core $pitch] {
    lassign $point x y

    # Nearest start in any row within reach of the grid point, with the group centred on it where it fits
    set best ""
    set best_distance $reach
    set index 0
    foreach entry $rows {
      lassign $entry row centre spans
      set dy [expr {abs($centre - $y)}]
      if {$dy < $best_distance} {
        set step [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        foreach span $spans {
          lassign $span x0 x1
          if {$x1 - $x0 < $width} continue
          set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
          set start [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
          if {$start + $width > $x1} continue
          set distance [expr {hypot($start + $width / 2 - $x, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $index $start]
          }
        }
      }
      incr index
    }
    if {$best eq ""} {
      incr dropped
      continue
    }

    # Cells, ties and nets of the group
    lassign $best index start
    lassign [lindex $rows $index] row centre spans
    set row_y [[$row getBBox] yMin]
    set low [odb::dbNet_create $block [format "spare_cell_%02d_low" $group]]
    set high [odb::dbNet_create $block [format "spare_cell_%02d_high" $group]]
    set cursor $start
    foreach cell [spare_group_cells $group] {
      lassign $cell name kind
      set inst [odb::dbInst_create $block [spare_master $kind] $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set tie [expr {[lsearch -exact $::spare_tied_high $kind] >= 0 ? $high : $low}]
        if {[string match TIEHI* $kind]} {
          $iterm connect $high
        } elseif {[string match TIELO* $kind]} {
          $iterm connect $low
        } elseif {[string match SDFH* $kind]} {
          if {$pin eq "D"} { $iterm connect $low }
          if {$pin eq "SE"} { $iterm connect [[$block findBTerm scan_en] getNet] }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      if {![string match SDFH* $kind]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # The span that the group took
    set kept {}
    foreach span $spans {
      lassign $span x0 x1
      if {$start >= $x0 && $start + $width <= $x1} {
        if {$start > $x0} { lappend kept [list $x0 $start] }
        if {$start + $width < $x1} { lappend kept [list [expr {$start + $width}] $x1] }
      } else {
        lappend kept $span
      }
    }
    lset rows $index 2 $kept
    incr group
  }
  global_connect
  puts "spare cells: $group groups of [llength [spare_group_cells 0]] cells, $dropped grid points without a row in reach"
}

# SPARE CLOCKS
# After global placement each spare flop takes the clock net of the nearest register behind a unit or register
# clock gate, so that its clock stops with that branch when the block is idle. The SRAM gates and any gate
# whose enable is a constant are passed over: a timer reads a gate with a tied enable as a stopped clock.
proc spare_clocks {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_cache\.u_(data|tag)[0-9]+\.u_gate} $name]} continue
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL" || [string match spare_cell_* [$enable getName]]} continue
    set constant 0
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set constant 1 }
    }
    if {$constant} continue
    dict set branches [[[$inst findITerm GCLK] getNet] getName] 1
  }

  # Placed registers on those branches
  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match spare_cell_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    if {![dict exists $branches [[$clock getNet] getName]]} continue
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y [$clock getNet]]
  }
  if {![llength $sinks]} { error "spare cells: no register behind a clock gate" }

  set hung 0
  foreach inst [$block getInsts] {
    if {![string match spare_cell_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach sink $sinks {
      lassign $sink sx sy net
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    [$inst findITerm CLK] connect $best
    incr hung
  }
  puts "spare cells: $hung spare flops hung on gated clock branches"
}
