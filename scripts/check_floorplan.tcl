# Floorplan targets of the placed design, read from its DEF: utilization over the L, the empty notch, macro
# keep-outs and orientations, pin sides and layers, signal layers up to M7, and the spare cell groups.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
read_def $::env(CHECK_DEF)

set max_utilization [expr {[info exists ::env(MAX_UTILIZATION)] ? $::env(MAX_UTILIZATION) : 0.65}]
set macro_halo 5.0
set pin_side_keepout 1.0
set site_width 0.054
set row_height 0.270

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

# OUTLINE AND NOTCH
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [expr {round((0.6 * $width) / $site_width) * $site_width}]
set notch_y [expr {round((0.55 * $height) / $row_height) * $row_height}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "CHECK outline %.2f x %.2f um, ratio %.3f, notch from (%.3f, %.3f), L area %.1f um2 (%.3f of the box)" \
  $width $height [expr {$width / $height}] $notch_x $notch_y $l_area [expr {$l_area / ($width * $height)}]]
if {abs($width / $height - 1.3) > 0.01} { fail "aspect ratio [expr {$width / $height}] is not 1.3" }

# UTILIZATION OVER THE L
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    # Fill of a routed design takes no part in utilization.
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[overlaps [$inst getBBox] $notch_x $notch_y $width $height]} {
    fail "instance [$inst getName] lies in the notch"
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "CHECK utilization over the L %.1f%% (cells %.1f um2, macros %.1f um2, limit %.0f%%)" \
  [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $max_utilization}]]
if {$utilization > $max_utilization} { fail "utilization over the L is above [expr {100 * $max_utilization}]%" }

# ROWS AND WIRES IN THE NOTCH
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $width $height]} { fail "row [$row getName] reaches into the notch" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y $width $height]} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName] in the notch"
        break
      }
    }
  }
}
# Signal wires, segment by segment along each wire's paths.
set signal_wire_layers {}
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      dict set signal_wire_layers [[$shape getTechLayer] getName] 1
      if {[overlaps $shape $notch_x $notch_y $width $height]} { fail "wire of [$net getName] in the notch" }
    }
  }
}
foreach layer [dict keys $signal_wire_layers] {
  if {$layer in {M8 M9 V7 V8 Pad}} { fail "signal wires on $layer" }
}

# MACROS
foreach inst $macros {
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  if {$orient ni {R0 MY}} { fail "macro [$inst getName] is placed $orient" }
  if {$x % round(0.001 * $dbu) || $y % round(0.001 * $dbu)} { fail "macro [$inst getName] is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro [$inst getName] is not fixed" }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  # Pins are on the left edge in R0 and on the right edge in MY.
  set left [expr {$orient eq "R0" ? $pin_side_keepout : $macro_halo}]
  set right [expr {$orient eq "R0" ? $macro_halo : $pin_side_keepout}]
  set keepout [list [expr {$x0 - $left}] [expr {$y0 - $macro_halo}] [expr {$x1 + $right}] [expr {$y1 + $macro_halo}]]
  set intruders 0
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    if {[overlaps [$other getBBox] {*}$keepout]} {
      if {[[$other getMaster] isBlock]} {
        fail "macro [$other getName] overlaps the keep-out of [$inst getName]"
      } else {
        incr intruders
      }
    }
  }
  if {$intruders} { fail "$intruders cells inside the keep-out of [$inst getName]" }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} { fail "row [$row getName] inside the keep-out of [$inst getName]"; break }
  }
}
puts "CHECK [llength $macros] macros, orientations [lsort -unique [lmap inst $macros {$inst getOrient}]]"

# PINS
# Edges: left for the primitive input, the notch floor and wall for the descriptors, the bottom for the rest.
proc expected_side {name} {
  if {[string match prim_* $name]} { return left }
  if {[string match desc0_* $name]} { return floor }
  if {[string match desc1_* $name]} { return wall }
  return bottom
}
set tolerance 0.5
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [expected_side $name]
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      switch $side {
        left   { set ok [expr {$x0 <= $tolerance && $y1 <= $notch_y + $height}]; set layers {M4 M6} }
        bottom { set ok [expr {$y0 <= $tolerance}]; set layers {M5 M7} }
        floor  { set ok [expr {abs($y1 - $notch_y) <= $tolerance && $x0 >= $notch_x}]; set layers {M5 M7} }
        wall   { set ok [expr {abs($x1 - $notch_x) <= $tolerance && $y0 >= $notch_y}]; set layers {M4 M6} }
      }
      if {!$ok} { fail "pin $name at ($x0, $y0) is not on the $side edge" }
      if {$layer ni $layers} { fail "pin $name on the $side edge is on $layer" }
      if {[overlaps $box $notch_x $notch_y $width $height]} { fail "pin $name lies in the notch" }
      set placed 1
    }
  }
  if {!$placed} { fail "pin $name is not placed" }
  incr pin_count
}
puts "CHECK $pin_count signal pins on their edges"

# SPARE CELLS
# The layout's settings read BUILD_DIR, which make does not pass to the checks; the DEF's folder stands in.
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file dirname [file normalize $::env(CHECK_DEF)]] }
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow spare_cells.tcl]
foreach setting {spare_group spare_tied_high spare_flavour spare_pitch spare_reach spare_max_reach} {
  if {![info exists $setting]} {
    puts "FAIL floorplan: flow/settings.tcl sets no $setting"
    exit 1
  }
}
set label_kinds {}
set group_width 0
dict for {kind count} $spare_group {
  dict set label_kinds [string tolower [regsub {x[0-9p]+$} $kind {}]] $kind
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    puts "FAIL floorplan: no cell ${kind}_ASAP7_75t_$spare_flavour for the spare groups"
    exit 1
  }
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}
set cells_per_group [tcl::mathop::+ {*}[dict values $spare_group]]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# Rows by height, and every placed cell by the rows it covers
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$row getName]]
}
set spares {}
set spare_area 0.0
set occupants {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} { dict lappend occupants $y $inst }
  if {[string match TAPCELL* [$master getName]]} { dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]] }
  if {![string match spare_cell_* [$inst getName]]} continue
  if {![regexp {^spare_cell_([0-9]+)_([a-z0-9]+)(_[0-9]+)?$} [$inst getName] -> group label]} {
    fail "spare instance [$inst getName] is not named spare_cell_<group>_<kind>"
    continue
  }
  dict lappend spares $group $inst
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Placement of every spare cell
set macro_boxes [lmap inst $macros {$inst getBBox}]
set legal_orients {R0 {R0 MY} MX {MX R180}}
dict for {group insts} $spares {
  foreach inst $insts {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "spare $name is [$inst getPlacementStatus], not fixed" }
    set row ""
    if {[dict exists $rows_at [$box yMin]]} {
      foreach candidate [dict get $rows_at [$box yMin]] {
        lassign $candidate x0 x1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1} { set row $candidate }
      }
    }
    if {$row eq ""} {
      fail "spare $name at ([um [$box xMin]], [um [$box yMin]]) lies in no row"
    } else {
      lassign $row x0 x1 site orient row_name
      if {([$box xMin] - $x0) % $site} { fail "spare $name is off the site grid of $row_name" }
      set allowed [expr {[dict exists $legal_orients $orient] ? [dict get $legal_orients $orient] : {}}]
      if {[$inst getOrient] ni $allowed} { fail "spare $name is [$inst getOrient] in row $row_name ($orient)" }
    }
    if {[$box yMax] - [$box yMin] != $row_step} { fail "spare $name is not one row high" }
    foreach other [dict get $occupants [$box yMin]] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        fail "spare $name overlaps [$other getName]"
      }
    }
    foreach macro_box $macro_boxes {
      if {[overlaps $macro_box [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        fail "spare $name overlaps a macro"
      }
    }
  }
}

# Driver of a net through buffers and inverters, as {iterm-or-bterm inversions}
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list $bterm $inversions] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $inversions] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [list $driver $inversions] }
    if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return [list "" $inversions] }
  }
  return [list "" $inversions]
}

proc is_load {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

# An SRAM clock gate drives a macro's clock pin. Repair may give a unit or register gate the SRAM gates' cell, so
# the cell alone does not tell them apart.
proc drives_macro {gate_inst} {
  set net [[$gate_inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[is_load $iterm] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# Groups: mix, ties, gates and flops
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} { fail "no port scan_en" }
set gate_count 0
set flop_count 0
dict for {group insts} $spares {
  set kinds {}
  set rows_used {}
  foreach inst $insts {
    regexp {^spare_cell_[0-9]+_([a-z0-9]+)} [$inst getName] -> label
    set master [[$inst getMaster] getName]
    set expected [expr {[dict exists $label_kinds $label] ? "[dict get $label_kinds $label]_ASAP7_75t_$spare_flavour" : ""}]
    if {$master ne $expected} { fail "spare [$inst getName] is $master" }
    dict incr kinds [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
    dict set rows_used [[$inst getBBox] yMin] 1
  }
  dict for {kind count} $spare_group {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$found != $count} { fail "spare group $group has $found $kind, not $count" }
  }
  foreach kind [dict keys $kinds] {
    if {![dict exists $spare_group $kind]} {
      fail "spare group $group has [dict get $kinds $kind] $kind, which is no spare kind"
    }
  }
  if {[dict size $rows_used] != 1} { fail "spare group $group spans [dict size $rows_used] rows" }

  # Tie nets, each driven by its own group's tie cell and loaded by the group alone
  set ties {}
  foreach {polarity cell pin} {low TIELO L high TIEHI H} {
    set net [$block findNet spare_cell_${group}_$polarity]
    dict set ties $polarity $net
    if {$net eq "NULL"} {
      fail "spare group $group has no net spare_cell_${group}_$polarity"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$drivers ne [list "spare_cell_${group}_[string tolower $cell]/$pin"] || [llength [$net getBTerms]]} {
      set driven_by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]
      fail "net spare_cell_${group}_$polarity is driven by $driven_by, not its group's $cell"
    }
    foreach iterm [$net getITerms] {
      if {![string match spare_cell_${group}_* [[$iterm getInst] getName]]} {
        fail "net spare_cell_${group}_$polarity also reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  foreach inst $insts {
    set name [$inst getName]
    set kind [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
    if {[string match TIE* $kind]} continue
    if {[string match SDFH* $kind]} {
      incr flop_count
      set pins {}
      foreach iterm [$inst getITerms] { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
      if {[dict get $pins D] ne [dict get $ties low]} { fail "spare flop $name has D off its group's low tie" }
      lassign [net_source [dict get $pins SE]] source inversions
      if {[dict get $pins SE] eq "NULL" || $source ne $scan_enable || $inversions % 2} { fail "spare flop $name has SE off scan_en" }
      set si [dict get $pins SI]
      if {$si eq "NULL" || [lindex [net_source $si] 0] eq ""} { fail "spare flop $name has an undriven SI" }
      set clock [dict get $pins CLK]
      set gate [expr {$clock eq "NULL" ? "" : [lindex [net_source $clock] 0]}]
      if {$gate eq "" || [string match *dbBTerm* $gate] || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        fail "spare flop $name has a clock that comes from no clock gate"
        continue
      }
      set gate_inst [$gate getInst]
      set gate_name [string map {\\ {}} [$gate_inst getName]]
      if {[drives_macro $gate_inst] || [regexp {u_cache\.u_(data|tag)[0-9]+\.u_gate} $gate_name]} {
        fail "spare flop $name is clocked by the SRAM clock gate $gate_name"
      }
      set enable [[$gate_inst findITerm ENA] getNet]
      set enable_source [expr {$enable eq "NULL" ? "" : [lindex [net_source $enable] 0]}]
      if {$enable_source eq "" || [string match spare_cell_* [$enable getName]] ||
          (![string match *dbBTerm* $enable_source] && [string match TIE* [[[$enable_source getInst] getMaster] getName]])} {
        fail "spare flop $name is clocked by $gate_name, whose enable is constant"
      }
    } else {
      incr gate_count
      set tie [dict get $ties [expr {$kind in $spare_tied_high ? "high" : "low"}]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[is_load $iterm] && [$iterm getNet] ne $tie} { fail "spare $name/$pin is not on its group's tie" }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          set loaded [llength [$net getBTerms]]
          foreach load [$net getITerms] { if {[is_load $load]} { set loaded 1 } }
          if {$loaded} { fail "spare $name/$pin drives [$net getName]" }
        }
      }
    }
  }
}

# Grid points that have room for a group within spare_reach in some row, as the flow finds them, and the
# group that serves each
set core [$block getCoreArea]
set spans_at {}
dict for {y row_list} $rows_at {
  set blocked [expr {[dict exists $taps $y] ? [lsort -integer -index 0 [dict get $taps $y]] : {}}]
  foreach row $row_list {
    lassign $row x0 x1
    set start $x0
    foreach tap $blocked {
      lassign $tap t0 t1
      if {$t1 <= $x0 || $t0 >= $x1} continue
      if {$t0 - $start >= $group_width} { dict lappend spans_at $y [list $start $t0] }
      set start [expr {max($start, $t1)}]
    }
    if {$x1 - $start >= $group_width} { dict lappend spans_at $y [list $start $x1] }
  }
}
set group_centres {}
dict for {group insts} $spares {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend group_centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set grid_points 0
set served_points 0
set unserved {}
foreach point [spare_grid $core $pitch] {
  lassign $point x y
  incr grid_points
  set room 0
  dict for {row_y spans} $spans_at {
    set dy [expr {abs($row_y + $row_step / 2 - $y)}]
    if {$dy >= $reach} continue
    foreach span $spans {
      lassign $span s0 s1
      set dx [expr {max(0, $s0 + $group_width / 2 - $x, $x - ($s1 - $group_width / 2))}]
      if {hypot($dx, $dy) < $reach} { set room 1; break }
    }
    if {$room} break
  }
  if {!$room} continue
  incr served_points
  set served 0
  foreach centre $group_centres {
    lassign $centre group cx cy
    if {hypot($cx - $x, $cy - $y) < $reach} { set served 1; break }
  }
  if {!$served} { lappend unserved [format "(%.2f, %.2f)" [um $x] [um $y]] }
}
set group_count [dict size $spares]
puts [format "CHECK spare cells: %d groups of %d cells (%d gates, %d flops), %d of %d grid points at %.1f um with a row in reach" \
  $group_count $cells_per_group $gate_count $flop_count $served_points $grid_points $spare_pitch]
if {$group_count < $served_points} { fail "$group_count spare groups, fewer than the $served_points grid points with a row in reach" }
if {[llength $unserved]} {
  fail "[llength $unserved] grid points with a row in reach have no spare group within $spare_reach um: [join [lrange $unserved 0 9] {, }][expr {[llength $unserved] > 10 ? ", ..." : ""}]"
}

# Largest distance from a row to the nearest spare gate or flop, Manhattan to the cell's centre, sampled along
# each row's centre line. Cells are bucketed by pitch in y; a row whose result exceeds the buckets' certain
# radius is measured again against every cell.
proc farthest_point {y xs cells} {
  set sorted [lsort -real -index 0 $cells]
  set reversed [lreverse $sorted]
  set forward {}
  set best 1e18
  set best_name ""
  set index 0
  foreach x $xs {
    while {$index < [llength $sorted] && [lindex $sorted $index 0] <= $x} {
      lassign [lindex $sorted $index] cx cy name
      set value [expr {abs($cy - $y) - $cx}]
      if {$value < $best} { set best $value; set best_name $name }
      incr index
    }
    lappend forward [expr {$x + $best}] $best_name
  }
  set worst [list -1 "" ""]
  set best 1e18
  set best_name ""
  set index 0
  foreach x [lreverse $xs] {name distance} [lreverse $forward] {
    while {$index < [llength $reversed] && [lindex $reversed $index 0] >= $x} {
      lassign [lindex $reversed $index] cx cy candidate
      set value [expr {abs($cy - $y) + $cx}]
      if {$value < $best} { set best $value; set best_name $candidate }
      incr index
    }
    if {$best - $x < $distance} {
      set distance [expr {$best - $x}]
      set name $best_name
    }
    if {$distance > [lindex $worst 0]} { set worst [list $distance $x $name] }
  }
  return $worst
}
set sample_step [expr {round(1.0 * $dbu)}]

# Farthest row point from the nearest of CELLS, as {distance x name y}.
proc farthest_row_point {cells} {
  global rows_at row_step sample_step pitch
  set buckets {}
  foreach cell $cells { dict lappend buckets [expr {int([lindex $cell 1]) / $pitch}] $cell }
  set worst [list -1 "" "" ""]
  dict for {row_y row_list} $rows_at {
    set y [expr {$row_y + $row_step / 2.0}]
    set xs {}
    foreach row $row_list {
      lassign $row x0 x1
      for {set x $x0} {$x < $x1} {incr x $sample_step} { lappend xs $x }
      lappend xs $x1
    }
    set xs [lsort -integer $xs]
    set bucket [expr {int($y) / $pitch}]
    set near {}
    foreach index [list [expr {$bucket - 1}] $bucket [expr {$bucket + 1}]] {
      if {[dict exists $buckets $index]} { lappend near {*}[dict get $buckets $index] }
    }
    set certain [expr {min($y - ($bucket - 1) * $pitch, ($bucket + 2) * $pitch - $y)}]
    set found [expr {[llength $near] ? [farthest_point $y $xs $near] : [list 1e18 "" ""]}]
    if {[lindex $found 0] > $certain} { set found [farthest_point $y $xs $cells] }
    if {[lindex $found 0] > [lindex $worst 0]} { set worst [list {*}$found $y] }
  }
  return $worst
}

# Each kind is measured to its own nearest instance, since a fix needs a spare of the right kind.
set usable {}
set by_kind {}
dict for {group insts} $spares {
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set box [$inst getBBox]
    set cell [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$inst getName]]
    lappend usable $cell
    dict lappend by_kind [regsub {_ASAP7.*$} $master {}] $cell
  }
}
if {![llength $usable]} {
  fail "no spare cells"
} else {
  lassign [farthest_row_point $usable] distance x name y
  puts [format "CHECK spare reach: farthest row point (%.2f, %.3f) is %.2f um Manhattan from the centre of %s, the nearest spare cell of any kind (rows sampled every %.1f um)" \
    [um $x] [um $y] [um $distance] $name [um $sample_step]]
  foreach kind [lsort [dict keys $by_kind]] {
    lassign [farthest_row_point [dict get $by_kind $kind]] distance x name y
    puts [format "CHECK spare reach %s: farthest row point (%.2f, %.3f) is %.2f um from %s (limit %.1f um)" \
      $kind [um $x] [um $y] [um $distance] $name $spare_max_reach]
    if {[um $distance] > $spare_max_reach} {
      fail [format "row point (%.2f, %.3f) is %.2f um from the nearest spare %s, above spare_max_reach %.1f um" \
        [um $x] [um $y] [um $distance] $kind $spare_max_reach]
    }
  }
}

# Share of the utilization
set without [expr {($cell_area - $spare_area + $macro_area) / $l_area}]
puts [format "CHECK spare cells take %.1f um2 (%.1f%% of the cell area): utilization over the L %.2f%% with them, %.2f%% without" \
  $spare_area [expr {100 * $spare_area / $cell_area}] [expr {100 * $utilization}] [expr {100 * $without}]]

if {$failures} {
  puts "FAIL floorplan: $failures findings"
  exit 1
}
puts "PASS floorplan"
