# Floorplan targets of the placed design, read from its DEF: utilization over the L, the empty notch, macro
# keep-outs and orientations, pin sides and layers, and signal layers up to M7.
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

if {$failures} {
  puts "FAIL floorplan: $failures findings"
  exit 1
}
puts "PASS floorplan"
