# Power of the routed block at TT while it is configured and idle, with the activity of a gate-level simulation
# window (IDLE_VCD), the routed DEF (IDLE_DEF), extracted parasitics (IDLE_SPEF) and the functional constraints
# (SDC). Writes IDLE_REPORT with the total, the SRAM macros, all but the SRAM macros, and the figure of each kind
# of cell. Fails when too few pins take their activity from the VCD.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set report_path $::env(IDLE_REPORT)
set min_annotated $::env(IDLE_MIN_ANNOTATED)

# LIBRARIES AND LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
}
# The SRAMs' Liberty gives their pin loads. Their power is reported apart and is no part of the idle figure.
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_def $::env(IDLE_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(IDLE_SPEF)

# ACTIVITY
# The simulator's $dumpoff sets every variable to x at the window's end, which the reader counts as half a
# transition on every net, so the VCD is read up to that checkpoint only.
set vcd_path $::env(IDLE_VCD)
set window_vcd [file rootname $vcd_path]_window.vcd
set offset [lindex [split [exec grep -b -m1 {^\$dumpoff} $vcd_path] :] 0]
exec head -c $offset $vcd_path > $window_vcd
read_vcd -scope idle_power_tb/dut $window_vcd
file delete $window_vcd
report_activity_annotation

# ANNOTATED PINS
# Every signal pin of a cell with a Liberty model must take its activity from the VCD. The timer gives the pins
# of the ungated clock nets their clock's own rate instead, which is what the VCD shows there, so they are
# counted apart and not as annotated.
set pins 0
set annotated 0
set clock_pins 0
set unannotated {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
      incr annotated
    } elseif {$origin eq "clock"} {
      incr clock_pins
    } elseif {[llength $unannotated] < 20} {
      lappend unannotated "[get_full_name $pin] $origin"
    }
  }
}
set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts [format "annotated %d of %d pins (%.4f), %d at their clock's rate" $annotated $pins $share $clock_pins]
foreach name $unannotated { puts "not annotated $name" }
if {$share < $min_annotated} {
  puts [format "Error: %.4f of the pins annotated from the VCD, below %.2f" $share $min_annotated]
  exit 1
}

# POWER BY KIND
report_power
set kinds {clock_buffers clock_gates registers sram_macros spare_cells other}
foreach kind $kinds {
  dict set power $kind 0.0
  dict set count $kind 0
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} continue
  if {[string match spare_cell_* [get_full_name $inst]]} {
    set kind spare_cells
  } elseif {[string match clkbuf* [get_full_name $inst]]} {
    set kind clock_buffers
  } elseif {[string match ICG* $cell]} {
    set kind clock_gates
  } elseif {[string match DFF* $cell] || [string match SDF* $cell]} {
    set kind registers
  } elseif {[string match fakeram* $cell]} {
    set kind sram_macros
  } else {
    set kind other
  }
  dict set power $kind [expr {[dict get $power $kind] + [lindex [sta::instance_power $inst $scene] 3]}]
  dict incr count $kind
}
set total 0.0
foreach kind $kinds { set total [expr {$total + [dict get $power $kind]}] }
set macro [dict get $power sram_macros]

# REPORT
set mw 1e3
set report [open $report_path w]
puts $report "# Idle power at TT, written by scripts/idle_power.tcl"
puts $report "# DEF $::env(IDLE_DEF)"
puts $report "# SPEF $::env(IDLE_SPEF)"
puts $report "# VCD $vcd_path"
puts $report [format "IDLE annotated_pins %d %d %.4f" $annotated $pins $share]
puts $report [format "IDLE clock_rate_pins %d" $clock_pins]
puts $report [format "IDLE power_mw %.4f" [expr {$total * $mw}]]
puts $report [format "IDLE macro_power_mw %.4f" [expr {$macro * $mw}]]
puts $report [format "IDLE logic_power_mw %.4f" [expr {($total - $macro) * $mw}]]
foreach kind $kinds {
  puts $report [format "IDLE kind %s %d %.4f" $kind [dict get $count $kind] [expr {[dict get $power $kind] * $mw}]]
}
close $report
