# SRAM MACROS
# Data banks stand in mirrored pairs whose pin edges (left in R0) face a shared channel. View 0's row sits on the
# bottom edge of the horizontal arm, view 1's on the top edge of the vertical arm, each view's tags over the
# channel mouths on the side of the logic.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set tag_master [[ord::get_db] findMaster fakeram7_64x28]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set row_width [expr {4 * $bank_width + 2 * $pin_channel + 2 * $macro_halo}]

proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# Keep-out of one macro: the halo on three sides, a narrow strip on its pin side.
proc keepout_of {x y width height orient halo pin_side} {
  if {$orient eq "R0"} {
    return [list [expr {$x - $pin_side}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]]
  }
  return [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $pin_side}] [expr {$y + $height + $halo}]]
}

proc macro_name {view kind index} {
  return "^u_view${view}\[./\]u_cache\[./\]u_${kind}${index}\[./\]u_macro$"
}

set macro_keepouts {}
set channel_mouths {}
proc put_macro {pattern x y orient width height} {
  global block macro_halo pin_side_keepout macro_keepouts site_width row_height
  set inst [find_macro $block $pattern]
  # Down onto the site and row grid, so that no macro passes the core's edge. The placer then moves it by
  # less than a track pitch so that its pins lie on tracks, which the router needs to reach them, and the
  # keep-out follows the place it took.
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}]
  set y [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]
  lappend macro_keepouts [keepout_of $x $y $width $height $orient $macro_halo $pin_side_keepout]
  return [list $x $y]
}

foreach view {0 1} {
  if {$view == 0} {
    set row_x [expr {$core_urx - $row_width}]
    set bank_y $core_lly
    set tag_y [expr {$bank_y + $bank_height + 2 * $macro_halo}]
    set mouth_y0 $bank_y
    set mouth_y1 [expr {$bank_y + $bank_height + $macro_halo}]
  } else {
    set row_x [expr {$core_llx + ($notch_x - $core_llx - $row_width) / 2}]
    set bank_y [expr {$core_ury - $bank_height}]
    set tag_y [expr {$bank_y - 2 * $macro_halo - $tag_height}]
    set mouth_y0 [expr {$bank_y - $macro_halo}]
    set mouth_y1 $core_ury
  }
  set pair_x $row_x
  foreach pair {0 1} {
    set left_x $pair_x
    set right_x [expr {$left_x + $bank_width + $pin_channel}]
    set banks [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set placed_left [put_macro [macro_name $view data [lindex $banks 0]] $left_x $bank_y MY $bank_width $bank_height]
    set placed_right [put_macro [macro_name $view data [lindex $banks 1]] $right_x $bank_y R0 $bank_width $bank_height]
    set channel_x0 [expr {[lindex $placed_left 0] + $bank_width}]
    set channel_x1 [lindex $placed_right 0]
    lappend channel_mouths [list $channel_x0 $mouth_y0 $channel_x1 $mouth_y1]
    set tag_x [expr {($channel_x0 + $channel_x1 - $tag_width) / 2}]
    put_macro [macro_name $view tag $pair] $tag_x $tag_y R0 $tag_width $tag_height
    set pair_x [expr {$right_x + $bank_width + 2 * $macro_halo}]
  }
}

# The placer keeps logic out of the channels, while repair can still put hold buffers there.
foreach mouth $channel_mouths {
  create_blockage -region $mouth -soft
}
