source flow/settings.tcl
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design magpie_tsu
set_thread_count $threads

# DIE AND ROWS
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# NOTCH
# The rasterizer's macro sits in the upper right corner: no rows, cells, pins or wires of ours there.
set notch_x [snap [expr {$die_width - $notch_width}] $site_width]
set notch_y [snap [expr {$die_height - $notch_height}] $row_height]
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
# The descriptor pins end on the notch floor (M5, M7) and wall (M4, M6). On those layers the obstruction
# stands back from that edge by more than the end-of-line spacing, and the layers across keep it at the edge,
# so that no wire of ours can run along the strip left free.
set notch_clearance 0.1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set region $notch
  if {$name in {M5 M7}} {
    set region [list $notch_x [expr {$notch_y + $notch_clearance}] $die_width $die_height]
  } elseif {$name in {M4 M6}} {
    set region [list [expr {$notch_x + $notch_clearance}] $notch_y $die_width $die_height]
  }
  create_obstruction -region $region -layer $name
}

source flow/macros.tcl

# ROW CUTS
# Rows are cut by hand because the keep-out around a macro differs on its pin side.
proc cut_rows_by {block boxes dbu} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $boxes {
      lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
      if {$ky1 <= $y0 || $ky0 >= $y1} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$kx1 <= $px0 || $kx0 >= $px1} {
          lappend kept $piece
          continue
        }
        if {$kx0 > $px0} { lappend kept [list $px0 $kx0] }
        if {$kx1 < $px1} { lappend kept [list $kx1 $px1] }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
    set name [$row getName]
    set origin_x [$box xMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece px0 px1
      set start [expr {$origin_x + int(ceil(double($px0 - $origin_x) / $step)) * $step}]
      set count [expr {($px1 - $start) / $step}]
      if {$count < 1} continue
      odb::dbRow_create $block ${name}_$index $site $start $y0 $orient HORIZONTAL $count $step
      incr index
    }
  }
}
# The rows stop two rows short of the notch floor: one row keeps their rails clear of the notch, and one more
# makes the last row's upper rail a VSS rail. With one, the grid generator ended the VDD straps under the
# notch 0.4 um below the last row's upper rail, a VDD rail, and put no via on it, so that rail was fed from the
# left arm alone, along 96 um of M1 and M2, and dropped 21.3 mV at its far end (3.04% of VDD against the 3% limit, sign-off's
# ir check on the first layout of release 1.1). The VSS straps reach the last VSS rail, and the VDD rail below
# it has its vias.
set notch_rows [list $notch_x [expr {$notch_y - 2 * $row_height}] $die_width $die_height]
cut_rows_by $block [concat [list $notch_rows] $macro_keepouts] $dbu

source flow/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $pin_side_keepout -halo_width_y $pin_side_keepout

source flow/power.tcl

source flow/scan_swap.tcl

source flow/spare_cells.tcl
place_spare_groups

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
