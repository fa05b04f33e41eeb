# PINS
# Each interface has its own stretch of edge. Vertical layers (M5, M7) take horizontal edges and horizontal
# layers (M4, M6) vertical ones, alternating so that neighbours sit on different layers.
set pin_depth 0.4

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

proc track_of {layer value} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set target [expr {round($value * $dbu)}]
  set best [lindex $lines 0]
  foreach line $lines {
    if {abs($line - $target) < abs($best - $target)} { set best $line }
  }
  return [expr {double($best) / $dbu}]
}

# Spreads ports evenly over one stretch of a horizontal (side h) or vertical (side v) edge at edge_at.
proc spread_pins {names side edge_at from to layers inward} {
  global pin_depth
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [track_of $layer [expr {$from + ($index + 0.5) * $step}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set depth_centre [expr {$edge_at + $inward * $pin_depth / 2}]
    if {$side eq "h"} {
      place_pin -pin_name $name -layer $layer -location [list $along $depth_centre] -pin_size [list $width $pin_depth]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $depth_centre $along] -pin_size [list $pin_depth $width]
    }
    incr index
  }
}

# Primitive input on the left edge
spread_pins [ports_in_order {prim_valid prim_data[*] prim_ready}] v 0 $core_lly $core_ury {M4 M6} 1

# View 0 descriptors on the notch floor, view 1 descriptors on the notch wall
spread_pins [ports_in_order {desc0_valid desc0_ready desc0_data[*]}] h $notch_y [expr {$notch_x + 1}] $core_urx {M5 M7} -1
spread_pins [ports_in_order {desc1_valid desc1_ready desc1_data[*]}] v $notch_x [expr {$notch_y + 1}] $core_ury {M4 M6} -1

# Bottom edge: view 1's fill, control, clocks, resets and scan, then view 0's fill under its banks
set fill1_end [expr {0.34 * $die_width}]
set control_end [expr {0.56 * $die_width}]
spread_pins [ports_in_order {fill1_*}] h 0 $core_llx $fill1_end {M5 M7} 1
spread_pins [ports_in_order {reg_* scan_in[*] scan_en gpu_rst_n gpu_clk cfg_clk cfg_rst_n scan_out[*]}] h 0 $fill1_end $control_end {M5 M7} 1
spread_pins [ports_in_order {fill0_*}] h 0 $control_end $core_urx {M5 M7} 1
