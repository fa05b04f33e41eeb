source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/report.tcl
read_db $build_dir/place.odb
read_sdc constraints/magpie_tsu_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, about the lowest layers. The tree is routed on the middle
# layers, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The SRAMs come off the clock before the tree is built. Left on, they get a macro tree of their own that
# clocks them well ahead of their registers, which costs hold buffers on every bank input. An SRAM behind
# its own clock gate comes off with that gate, whose clock pin is taken off instead.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  set source ""
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
  }
  lappend sram_clocks [list $inst $pin $gate $source]
  $pin disconnect
}

# CLOCK TREES
# The limit on skew comes from the layout tool's settings, since it is no option of OpenROAD's tree builder.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# Leaf nets below a clock net: nets that drive register or clock gate clock pins through buffers and an
# even number of inverters from it, with no clock gate on the way.
proc clock_leaves {start} {
  set leaves {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV)} $name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $name]}]]
        }
      } elseif {[regexp {^(SDF|ICG)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks && !$inverted} { lappend leaves $net }
  }
  return $leaves
}

# A clock port that still drives registers directly gets a buffer: the tree builder leaves a clock of a
# few registers without a tree.
foreach port {gpu_clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend direct [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  if {[llength $direct]} {
    puts "clock port $port drives [llength $direct] clock pins directly: buffered"
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $direct -buffer_name ${port}_root
  }
}

# The SRAM clocks hang beside the nearest leaf of the branch that clocks their registers: each macro's
# gate, or else a buffer of its own of the leaf buffer's kind, is driven from the net one level above the
# leaf buffer's input. Hung on the leaf net itself, an SRAM's 25 fF clock pin slowed the leaf's edges to
# 147 ps at TT against the 60 ps allowed (run R09). Beside the leaf buffer, the SRAMs were clocked 20 to
# 40 ps after their registers at FF, and their 50 ps hold time took 649 hold buffers; a level up, 323
# (run R15).
set sram_count 0
foreach item $sram_clocks {
  lassign $item macro pin gate source
  if {$source ne ""} {
    set leaves [clock_leaves [$source getNet]]
  } else {
    set leaves [clock_leaves [[$block findBTerm gpu_clk] getNet]]
  }
  if {![llength $leaves]} { error "no leaf net of the clock branch of [$macro getName]" }
  set box [[$macro findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no buffered leaf for [$macro getName]" }
  set parent [[$best findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$gate ne ""} {
    # The macro's gate drives its 25 fF clock pin alone, so it takes the drive of a leaf buffer.
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
    $pin connect $parent
    set driver $gate
  } else {
    set driver [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$sram_count]
    set net [odb::dbNet_create $block sram_clock_$sram_count]
    $net setSigType CLOCK
    [$driver findITerm A] connect $parent
    [$driver findITerm Y] connect $net
    $pin connect $net
  }
  # Outside the macro's halo on its pin side, level with the pin; legalisation moves it onto a row.
  set macro_box [$macro getBBox]
  set clearance [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set driver_x [expr {[$macro_box xMin] - $clearance}]
  } else {
    set driver_x [expr {[$macro_box xMax] + $clearance}]
  }
  $driver setLocation $driver_x $y
  $driver setPlacementStatus PLACED
  puts [format "SRAM [$macro getName] clocked by %s, beside leaf buffer [$best getName] %.1f um away" \
    [$driver getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr sram_count
}
# SRAM GATES BEHIND A UNIT GATE
# Where the net a level above the leaf is a unit gate's own output, the SRAM gates' long wires would load the
# gate on top of the branch that the tree balanced behind it. View 1's cache gate, sized to ICGx2 by repair,
# then clocked its branch 100 ps after the others, and a scan chain end among the port registers there lay
# 88 ps from their mean (run R25). The SRAM gates of such a net hang behind a clock buffer of their own.
set split_nets {}
foreach item $sram_clocks {
  lassign $item macro pin gate source
  if {$gate eq ""} continue
  set clock_pin [$gate findITerm CLK]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend split_nets [[$clock_pin getNet] getName] $clock_pin
    }
  }
}
set split_count 0
dict for {name pins} $split_nets {
  set net [[lindex $pins 0] getNet]
  set unit_gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set unit_gate [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] sram_clock_split_$split_count]
  set split [odb::dbNet_create $block sram_clock_split_net_$split_count]
  $split setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split
  foreach pin $pins {
    $pin disconnect
    $pin connect $split
  }
  lassign [$unit_gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[llength $pins] SRAM gates on [$unit_gate getName]'s output moved behind [$buffer getName]"
  incr split_count
}
global_connect

source flow/scan_reorder.tcl

# ROOT DELAY
# The parent balances its tree to release 1.2's insertion at the port registers. This tree reaches them about
# 16 ps earlier at SS and 9 ps earlier at FF, close to one BUFx2's delay at each corner, so a buffer between the
# clock port and the tree's root makes it up without changing any skew inside the block. The gap moves with the
# placement, so it is measured again on each new layout (runs R28 and R30).
# They stand beside the root buffer, so that the port still drives the long wire to it as the parent sees.
set port_loads [lsearch -all -inline -not [lmap iterm [[[$block findBTerm gpu_clk] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
if {[llength $port_loads] != 1} { error "gpu_clk drives [llength $port_loads] pins, not the tree's root alone" }
set root [[lindex $port_loads 0] getInst]
set dbu [$block getDbUnitsPerMicron]
set root_place [lmap value [$root getLocation] { expr {double($value) / $dbu} }]
foreach cell $gpu_clk_root_delay {
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/A] -location $root_place \
    -buffer_name gpu_clk_delay
}

# PORT BUDGETS FROM THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/magpie_tsu_func.sdc
estimate_parasitics -placement
report_stage cts_built

# POST-TREE REPAIR
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only -max_buffer_percent 30
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
