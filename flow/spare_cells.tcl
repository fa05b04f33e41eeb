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

# Grid points over the core, in database units: a checkerboard of as many columns and rows as the pitch needs to
# cover the core, spread evenly and centred, keeping the points whose column and row add up to an even number.
# A point left out lies one pitch from four kept ones, and a point between four kept ones as far, so the
# checkerboard reaches as far, Manhattan, as a square grid of the same pitch with twice the points.
proc spare_grid {core pitch} {
  set points {}
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
      lappend points [list [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}] $y]
    }
  }
  return $points
}

# The group's cells, in placement order, as {name kind}. A kind with two or three instances has one at each end
# and any third in the middle, and a single instance stands in the middle, so that every kind lies near the
# group's centre or on both sides of it.
proc spare_group_cells {group} {
  set left {}
  set middle {}
  set right {}
  dict for {kind count} $::spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set suffix [expr {$count > 1 ? "_$index" : ""}]
      set cell [list [format "spare_cell_%02d_%s%s" $group [string tolower [regsub {x[0-9p]+$} $kind {}]] $suffix] $kind]
      if {$count == 1 || $index == 2} {
        lappend middle $cell
      } elseif {$index == 0} {
        lappend left $cell
      } else {
        set right [linsert $right 0 $cell]
      }
    }
  }
  return [concat $left $middle $right]
}

# The nearest start for a group of WIDTH in any row within REACH of x y, centred on the point where a free span
# allows, as {row index, start}; empty when no row in reach has room.
proc spare_find_start {rows x y reach width} {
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
  return $best
}

# Group GROUP's cells, ties and nets at START in row entry INDEX of ROWS; returns ROWS less the span taken.
proc spare_build_group {group rows index start width} {
  set block [ord::get_db_block]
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
  return $rows
}

# REACH BY KIND
# The farthest point of the rows' centre lines, sampled every STEP, from the nearest of CELLS ({x y name},
# centres), Manhattan, as {distance x y name}. Each row is swept once from the left and once from the right.
proc spare_farthest {cells step} {
  set block [ord::get_db_block]
  set sorted [lsort -real -index 0 $cells]
  set reversed [lreverse $sorted]
  set worst [list -1 0 0 ""]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend xs $x }
    lappend xs [$box xMax]
    set forward {}
    set best 1e18
    set name ""
    set index 0
    foreach x $xs {
      while {$index < [llength $sorted] && [lindex $sorted $index 0] <= $x} {
        lassign [lindex $sorted $index] cx cy candidate
        if {abs($cy - $y) - $cx < $best} { set best [expr {abs($cy - $y) - $cx}]; set name $candidate }
        incr index
      }
      lappend forward [list [expr {$x + $best}] $name]
    }
    set best 1e18
    set name ""
    set index 0
    foreach x [lreverse $xs] found [lreverse $forward] {
      while {$index < [llength $reversed] && [lindex $reversed $index 0] >= $x} {
        lassign [lindex $reversed $index] cx cy candidate
        if {abs($cy - $y) + $cx < $best} { set best [expr {abs($cy - $y) + $cx}]; set name $candidate }
        incr index
      }
      lassign $found distance nearest
      if {$best - $x < $distance} { set distance [expr {$best - $x}]; set nearest $name }
      if {$distance > [lindex $worst 0]} { set worst [list $distance $x $y $nearest] }
    }
  }
  return $worst
}

# Spare cells by kind, ties left out, as {kind {{x y name} ...}}.
proc spare_cells_by_kind {} {
  set by_kind {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_cell_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set box [$inst getBBox]
    dict lappend by_kind [regsub {_ASAP7.*$} $master {}] \
      [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$inst getName]]
  }
  return $by_kind
}

proc place_spare_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::spare_pitch * $dbu)}]
  set reach [expr {round($::spare_reach * $dbu)}]
  set width 0
  foreach cell [spare_group_cells 0] {
    set width [expr {$width + [[spare_master [lindex $cell 1]] getWidth]}]
  }
  set rows [row_free_spans]

  # GRID
  set group 0
  set dropped 0
  foreach point [spare_grid $core $pitch] {
    set found [spare_find_start $rows {*}$point $reach $width]
    if {$found eq ""} {
      incr dropped
      continue
    }
    set rows [spare_build_group $group $rows {*}$found $width]
    incr group
  }
  set grid_groups $group

  # FILL
  # Row ends beside the notch and the macros' keep-outs lie farther from the grid's groups than the grid's own
  # points, and a kind with one instance a group stands in the group's middle. Groups are added at the row
  # point farthest from a spare of some kind until every kind is within spare_max_reach of every row point.
  set limit [expr {$::spare_max_reach * $dbu}]
  set step [expr {round(1.0 * $dbu)}]
  while {1} {
    set worst [list -1 0 0 ""]
    dict for {kind cells} [spare_cells_by_kind] {
      set found [spare_farthest $cells $step]
      if {[lindex $found 0] > [lindex $worst 0]} { set worst $found }
    }
    lassign $worst distance x y
    if {$distance <= $limit} break
    if {$group - $grid_groups >= 100} { error "spare cells: 100 groups added and a row point is still [expr {$distance / $dbu}] um from a spare" }
    set found [spare_find_start $rows $x $y $pitch $width]
    if {$found eq ""} { error "spare cells: no room for a group near ([expr {$x / $dbu}], [expr {$y / $dbu}])" }
    set rows [spare_build_group $group $rows {*}$found $width]
    incr group
  }
  global_connect
  puts "spare cells: $group groups of [llength [spare_group_cells 0]] cells, [expr {$group - $grid_groups}] of them\
    added where the grid's groups did not reach; $dropped grid points without a row in reach"
}

# SPARE CLOCKS
# After global placement each spare flop takes the clock of its neighbourhood's domain, found from the nearest
# register. On gpu_clk it takes the clock net of the nearest register below a unit's clock gate, which stops
# when its unit idles; the register side's own gates on gpu_clk run with its free counter handshake, and the
# SRAM gates are not the registers' branches. On cfg_clk it takes the net of the nearest register below a
# register gate, which opens only on a write. A gate with a constant enable is never used: a timer reads it
# as a stopped clock.
proc clock_root_of {net} {
  foreach bterm [$net getBTerms] { return [list [$bterm getName] {}] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      lassign [clock_root_of [$input getNet]] root gates
      if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
      return [list $root $gates]
    }
  }
  return [list "" {}]
}

# The item of ITEMS ({x y ...}) nearest to x y, Manhattan.
proc nearest {x y items} {
  set best ""
  set best_distance 1e18
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $item
    }
  }
  return $best
}

proc spare_clocks {} {
  set block [ord::get_db_block]

  # Registers by domain, and those on a branch that a spare may take
  set nets {}
  set registers {}
  set branches {gpu_clk {} cfg_clk {}}
  foreach inst [$block getInsts] {
    if {[string match spare_cell_* [$inst getName]]} continue
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {![dict exists $nets [$net getName]]} {
      lassign [clock_root_of $net] root gates
      set usable 0
      foreach gate $gates {
        set enable [[$gate findITerm ENA] getNet]
        foreach iterm [expr {$enable eq "NULL" ? {} : [$enable getITerms]}] {
          if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set gates {} }
        }
      }
      foreach gate $gates {
        set name [string map {\\ {}} [$gate getName]]
        if {[regexp {u_cache\.u_(data|tag)[0-9]+\.u_gate} $name]} continue
        if {$root eq "gpu_clk" && [regexp {\.u_gate\.u_icg$} $name]} { set usable 1 }
        if {$root eq "cfg_clk"} { set usable 1 }
      }
      dict set nets [$net getName] [list $root $usable]
    }
    lassign [dict get $nets [$net getName]] root usable
    if {$root ni {gpu_clk cfg_clk}} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $root]
    if {$usable} { dict lappend branches $root [list $x $y $net] }
  }
  foreach root {gpu_clk cfg_clk} {
    if {![llength [dict get $branches $root]]} { error "spare cells: no register on a gated $root branch" }
  }

  set hung {gpu_clk 0 cfg_clk 0}
  foreach inst [$block getInsts] {
    if {![string match spare_cell_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set root [lindex [nearest $x $y $registers] 2]
    [$inst findITerm CLK] connect [lindex [nearest $x $y [dict get $branches $root]] 2]
    dict incr hung $root
  }
  puts "spare cells: spare flops hung on gated branches, [dict get $hung gpu_clk] on gpu_clk and [dict get $hung cfg_clk] on cfg_clk"
}

# SPARE CONNECTIONS
# Every spare instance with its master and the nets on its pins but the scan input, one line each, so that the
# synthesized netlist can be given the same spares for the equivalence check (flow/synth_spares.tcl).
proc write_spare_connections {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_cell_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    puts $out [list [$inst getName] [[$inst getMaster] getName] $pins]
  }
  close $out
}
