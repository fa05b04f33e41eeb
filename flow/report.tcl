# STAGE REPORT
# One summary file per stage: setup at SS, hold at FF, cell counts and utilization over the L, with the
# router's figures added by the routing stages.
proc clock_network_cells {block} {
  set seen {}
  set cells {}
  set queue {}
  foreach port {gpu_clk cfg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      dict set cells [$inst getName] [[$inst getMaster] getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $cells
}

proc report_stage {stage {extra {}}} {
  global build_dir
  set report_dir $build_dir/reports
  file mkdir $report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set placed 0
  set buffers 0
  set holds 0
  set fills 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      incr fills
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr placed
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
      if {[string match hold* [$inst getName]]} { incr holds }
    }
  }
  set clock_cells [clock_network_cells $block]
  set clock_buffers [llength [lsearch -all -regexp [dict values $clock_cells] {^(BUF|INV)}]]

  # Utilization over the L, the box less its notch.
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set l_area [expr {0.82 * $width * $height}]

  set out [open $report_dir/${stage}.rpt w]
  puts $out "stage $stage"
  foreach corner {slow fast} side {max min} label {"setup SS" "hold FF"} {
    puts $out [format "%-9s WNS %8.1f ps  TNS %10.1f ps" $label \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
  puts $out [format "setup FF  WNS %8.1f ps" [worst_slack -max -corner fast]]
  puts $out [format "hold SS   WNS %8.1f ps" [worst_slack -min -corner slow]]
  puts $out "placed cells $placed (taps $taps, fill $fills)"
  puts $out "buffers $buffers, hold buffers $holds, clock buffers and inverters $clock_buffers, clock gates [llength [lsearch -all [dict values $clock_cells] ICG*]]"
  puts $out [format "utilization over the L %.1f%% (cells and taps %.1f um2, macros %.1f um2, L %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $l_area}] $cell_area $macro_area $l_area]
  foreach line $extra { puts $out $line }
  close $out

  # Worst paths beside the summary
  report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report_dir/${stage}_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report_dir/${stage}_paths.rpt
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report_dir/${stage}_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report_dir/${stage}_paths.rpt
  puts [read [open $report_dir/${stage}.rpt]]
}
