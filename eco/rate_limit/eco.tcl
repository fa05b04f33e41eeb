source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/report.tcl
source flow/route_repair.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set report_dir $build_dir/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]

# START STATE
# Release 1.2's nets and places, so that every net whose pins change or whose cells move is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before {}
set status_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# EDIT COMMANDS
# Every object is found by its exact name in release 1.2's database, and a missing one stops the script.
set new_cells {}
proc existing_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}
proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}
proc pin_net {inst_name pin} {
  set iterm [[existing_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  return [[$iterm getNet] getName]
}
# The output net of register NAME, which is its QN (the register's value inverted).
proc qn {name} { return [pin_net $name QN] }
proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $name
}
# cell NAME MASTER PIN NET ...: a new instance with its pins connected to nets, created where missing. The
# database holds a register's bus bit with its brackets escaped, as the netlist reader stored the others, so
# that the netlist and parasitics writers give the new registers the form of the existing ones.
proc cell {name master args} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no cell $master" }
  set inst [odb::dbInst_create $::block $lib_master [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  foreach {pin net_name} $args {
    if {$net_name eq $name} { error "eco: cell $name would share its name with a net" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect [existing_net [net $net_name]]
  }
  lappend ::new_cells $name
  return $name
}
# near CELL INSTANCE ...: the new cell starts at the centre of the given cells.
set anchors {}
proc near {name args} {
  foreach other $args { existing_inst $other }
  dict set ::anchors $name $args
}
# move INSTANCE PIN NET: the pin leaves its net for another.
proc move {inst_name pin net_name} {
  set iterm [[existing_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [existing_net [net $net_name]]
}
# Supplies of the new cells
proc supply_new {} {
  foreach name $::new_cells {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} { $iterm connect [existing_net $::power_net] }
      if {$type eq "GROUND"} { $iterm connect [existing_net $::ground_net] }
    }
  }
}
# A scan flop of the patched RTL's name, clocked from the leaf net of its neighbour and given its scan enable.
proc scan_flop {name d q_n neighbour} {
  set clock [pin_net $neighbour CLK]
  set enable [pin_net $neighbour SE]
  cell $name SDFHx1_ASAP7_75t_L CLK $clock D $d QN $q_n SE $enable
}
# A group of new flops joins a chain just ahead of flop NEXT, in the order given. Each group has an even
# number of flops, so the chain keeps its inversion. Hold buffers on the hop into NEXT stay in front of NEXT,
# where that hop's clock skew needs them.
proc stitch {names next} {
  set previous [pin_net $next SI]
  set first_buffer ""
  while {1} {
    set driver ""
    foreach iterm [[existing_net $previous] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set first_buffer [$driver getName]
    set previous [pin_net $first_buffer A]
  }
  foreach name $names {
    [[$::block findInst $name] findITerm SI] connect [existing_net $previous]
    set previous [qn $name]
  }
  if {$first_buffer eq ""} {
    move $next SI $previous
  } else {
    move $first_buffer A $previous
  }
}
proc check_driver {net_name master} {
  set net [existing_net $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[[$iterm getInst] getMaster] getName]
      if {![string match $master $found]} { error "eco: $net_name is driven by $found, not $master" }
      return
    }
  }
  error "eco: $net_name has no driver"
}

# REGISTER SIDE ON CFG_CLK
# LIMIT_ENABLE and LIMIT_RATE load with COMBINE, so they take its load and reset terms: net5528 is the inverted
# reset, _040120_ is the held case and _040121_ the load or reset case of COMBINE's next-state gate.
set cfg_reg u_regs.u_cfg
check_driver net5528 INVx6_ASAP7_75t_R
check_driver _040120_ AOI21xp33_ASAP7_75t_R
check_driver _040121_ INVxp33_ASAP7_75t_R
# Those two terms already drive COMBINE's two gates, and a buffer each takes the ten new gates.
cell rate_limit_control_held_buffer BUFx2_ASAP7_75t_R A _040120_ Y rate_limit_control_held
cell rate_limit_control_load_buffer BUFx2_ASAP7_75t_R A _040121_ Y rate_limit_control_load
near rate_limit_control_held_buffer "$cfg_reg.combine\[0\]\$_DFFE_PP_"
near rate_limit_control_load_buffer "$cfg_reg.combine\[0\]\$_DFFE_PP_"
set control_fields {}
foreach {field bits data_bits} {limit_enable {0 1} {2 3} limit_rate0 {0 1 2 3} {4 5 6 7} limit_rate1 {0 1 2 3} {12 13 14 15}} {
  foreach bit $bits data_bit $data_bits {
    set name "$cfg_reg.$field\[$bit\]\$_DFFE_PP_"
    cell rate_limit_control_next_$data_bit OAI32xp33_ASAP7_75t_R A1 [qn "$cfg_reg.wdata_q\[$data_bit\]\$_DFF_P_"] \
      A2 net5528 A3 rate_limit_control_held B1 rate_limit_control_load B2 rate_limit_control_qn_$data_bit \
      Y rate_limit_control_d_$data_bit
    scan_flop $name rate_limit_control_d_$data_bit rate_limit_control_qn_$data_bit "$cfg_reg.combine\[0\]\$_DFFE_PP_"
    lappend control_fields $data_bit $name
  }
}
stitch [dict values $control_fields] "$cfg_reg.map_base\[12\]\$_DFFE_PP_"

# Readback: a read of CONTROL (index 2) while reset is off sets each field's bit of reg_rdata. The old next
# state of those bits is 0 in that case, so the new term is ORed in. _040088_ is the inverted access term.
check_driver _040088_ NAND3xp33_ASAP7_75t_R
check_driver _039724_ INVxp33_ASAP7_75t_R
check_driver net5527 INVx1_ASAP7_75t_R
cell rate_limit_read_index_high NAND3xp33_ASAP7_75t_R A [qn "$cfg_reg.we_q\$_DFF_P_"] B [qn "$cfg_reg.addr_q\[3\]\$_DFF_P_"] \
  C [qn "$cfg_reg.addr_q\[2\]\$_DFF_P_"] Y rate_limit_read_high_n
cell rate_limit_read_index_low NAND3xp33_ASAP7_75t_R A [qn "$cfg_reg.addr_q\[0\]\$_DFF_P_"] B _039724_ C net5527 \
  Y rate_limit_read_low_n
cell rate_limit_read_control OR3x1_ASAP7_75t_R A _040088_ B rate_limit_read_high_n C rate_limit_read_low_n \
  Y rate_limit_read_n
foreach {data_bit name} $control_fields {
  set flop "$cfg_reg.reg_rdata\[$data_bit\]\$_DFFE_PP_"
  set old_next [pin_net $flop D]
  cell rate_limit_read_field_$data_bit NOR2xp33_ASAP7_75t_R A rate_limit_read_n B [qn $name] Y rate_limit_read_bit_$data_bit
  cell rate_limit_read_next_$data_bit OR2x2_ASAP7_75t_R A $old_next B rate_limit_read_bit_$data_bit Y rate_limit_rdata_d_$data_bit
  move $flop D rate_limit_rdata_d_$data_bit
}

# Held update data: bits 41:34 are each view's limit, all ones while the view's limit is off. They share the
# clock gate of the other held bits, whose enable is the start of a send.
set limit_data {}
foreach view {0 1} {
  set enable "$cfg_reg.limit_enable\[$view\]\$_DFFE_PP_"
  cell rate_limit_enable_inverter_$view INVxp33_ASAP7_75t_R A [qn $enable] Y rate_limit_enable_$view
  foreach bit {0 1 2 3} {
    set data_bit [expr {34 + 4 * $view + $bit}]
    set name "$cfg_reg.update_data\[$data_bit\]\$_DFFE_PP_"
    cell rate_limit_update_next_$data_bit NAND2xp33_ASAP7_75t_R A rate_limit_enable_$view \
      B [qn "$cfg_reg.limit_rate$view\[$bit\]\$_DFFE_PP_"] Y rate_limit_update_d_$data_bit
    scan_flop $name rate_limit_update_d_$data_bit rate_limit_update_qn_$data_bit "$cfg_reg.update_data\[0\]\$_DFFE_PP_"
    lappend limit_data $name
  }
}
stitch $limit_data "$cfg_reg.update_data\[14\]\$_DFFE_PP_"

# PIPELINE SIDE ON GPU_CLK
# The staging register takes bits 41:34 with the other bits: _058247_ is the take term and net3265 its
# inverse, as in the next-state gate of marker_cfg[0].
set gpu_reg u_regs.u_gpu
check_driver _058247_ INVx3_ASAP7_75t_R
check_driver net3265 INVx3_ASAP7_75t_R
set marker_limit {}
foreach data_bit {34 35 36 37 38 39 40 41} {
  set name "$gpu_reg.marker_cfg\[$data_bit\]\$_DFFE_PP_"
  cell rate_limit_marker_next_$data_bit OAI22xp33_ASAP7_75t_R A1 _058247_ A2 rate_limit_marker_qn_$data_bit \
    B1 net3265 B2 [qn "$cfg_reg.update_data\[$data_bit\]\$_DFFE_PP_"] Y rate_limit_marker_d_$data_bit
  scan_flop $name rate_limit_marker_d_$data_bit rate_limit_marker_qn_$data_bit "$gpu_reg.marker_cfg\[0\]\$_DFFE_PP_"
  lappend marker_limit $name
}
stitch $marker_limit "$gpu_reg.marker_cfg\[28\]\$_DFFE_PP_"

# INPUT STAGE
# A marker puts its view's limit in place of the rate bits (port_data 703:700) of that view's payload. The
# marker's entry is formed again from registers: marker_valid, no prim_ready, no port_valid, both spares free.
cell rate_limit_marker_room NAND4xp75_ASAP7_75t_R A [qn u_input.prim_ready\$_DFFE_PP_] B [qn u_input.port_valid\$_DFFE_PP_] \
  C [qn u_input.u_queue0.spare_valid\$_DFFE_PP_] D [qn u_input.u_queue1.spare_valid\$_DFFE_PP_] Y rate_limit_marker_room_n
cell rate_limit_marker_fire_gate NOR2x2_ASAP7_75t_R A [qn $gpu_reg.marker_valid\$_DFF_P_] B rate_limit_marker_room_n \
  Y rate_limit_marker_fire
cell rate_limit_marker_fire_n_gate OR2x4_ASAP7_75t_R A [qn $gpu_reg.marker_valid\$_DFF_P_] B rate_limit_marker_room_n \
  Y rate_limit_marker_fire_n
near rate_limit_marker_room u_input.prim_ready\$_DFFE_PP_ u_input.u_queue0.spare_valid\$_DFFE_PP_
near rate_limit_marker_fire_gate u_input.prim_ready\$_DFFE_PP_ u_input.u_queue0.spare_valid\$_DFFE_PP_
near rate_limit_marker_fire_n_gate u_input.prim_ready\$_DFFE_PP_ u_input.u_queue0.spare_valid\$_DFFE_PP_
# Each rate bit reaches the two view queues through one fanout tree from port_data. Near its leaves, each view
# gets a select between the tree's value and its limit, which then drives the view's branches. A row gives
# the bit, the view, the tree cell whose output feeds the select with its polarity (n: the register's
# inverse, as on QN; p: the value), and the branches with the polarity that each takes. The chain's scan hop
# stays on port_data.
set rate_branches {
  700 0 rebuffer1789 n {_143630_ A2 n rebuffer1790 A n}
  700 1 rebuffer1789 n {_130128_ A2 n u_input.u_queue1.spare_payload[364]$_DFFE_PP_ D p}
  701 0 rebuffer6461 p {rebuffer6462 A p u_input.u_queue0.spare_payload[365]$_DFFE_PP_ D p}
  701 1 rebuffer6461 p {_137069_ A2 n u_input.u_queue1.spare_payload[365]$_DFFE_PP_ D p}
  702 0 rebuffer6463 n {_100126_ A n _142665_ A2 n}
  702 1 rebuffer6463 n {_137070_ A2 n u_input.u_queue1.spare_payload[366]$_DFFE_PP_ D p}
  703 0 load_slew8468 p {rebuffer6465 A p}
  703 1 load_slew8468 p {_100127_ A p u_input.u_queue1.spare_payload[367]$_DFFE_PP_ D p}
}
# The nets of a tree: port_data's output and every net behind buffers and inverters on it.
proc tree_nets {net_name} {
  set nets [list $net_name]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[existing_net [lindex $nets $i]] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend nets [$out getName] }
    }
  }
  return $nets
}
foreach {port_bit view feed feed_polarity branches} $rate_branches {
  set bit [expr {$port_bit - 700}]
  set tree [tree_nets [qn "u_input.port_data\[$port_bit\]\$_DFFE_PP_"]]
  set feed_net [pin_net $feed Y]
  if {$feed_net ni $tree} { error "eco: $feed is not on the tree of port_data\[$port_bit\]" }
  set limit_n [qn "$gpu_reg.marker_cfg\[[expr {34 + 4 * $view + $bit}]\]\$_DFFE_PP_"]
  set prefix rate_limit_payload_$view\_$bit
  set other [dict get {n p p n} $feed_polarity]
  if {$feed_polarity eq "n"} {
    set limit $limit_n
  } else {
    set limit $prefix\_limit
    cell $prefix\_limit_inverter INVx1_ASAP7_75t_R A $limit_n Y $limit
  }
  cell $prefix AO22x2_ASAP7_75t_R A1 rate_limit_marker_fire A2 $limit B1 rate_limit_marker_fire_n B2 $feed_net \
    Y $prefix\_$feed_polarity
  set branch_cells {}
  foreach {inst pin polarity} $branches {
    if {[pin_net $inst $pin] ni $tree} { error "eco: $inst/$pin is not on the tree of port_data\[$port_bit\]" }
    lappend branch_cells $inst
  }
  near $prefix {*}$branch_cells
  if {[lsearch -exact [lmap {inst pin polarity} $branches {set polarity}] $other] >= 0} {
    cell $prefix\_inverse INVx2_ASAP7_75t_R A $prefix\_$feed_polarity Y $prefix\_$other
    near $prefix\_inverse {*}$branch_cells
  }
  foreach {inst pin polarity} $branches {
    move $inst $pin $prefix\_$polarity
  }
}

# WALKERS
# The limit register loads with COMBINE on advance with a marker's special cycle, and resets to all ones. Its
# load and reset terms are those of COMBINE's next-state gate: the inverted reset, the held case and the load
# or reset case.
set walker_terms {
  0 net5582 BUFx6f_ASAP7_75t_R _084447_ INVxp33_ASAP7_75t_R _084446_ OAI31xp33_ASAP7_75t_R u_view0.u_edge.plane_job[68]$_DFFE_PP_
  1 net5566 HB1xp67_ASAP7_75t_R _068223_ INVxp33_ASAP7_75t_R _068222_ OAI31xp67_ASAP7_75t_R u_view1.u_walker.combine[1]$_DFFE_PP_
}
foreach {view reset_n reset_master held held_master load load_master next} $walker_terms {
  set walker u_view$view.u_walker
  check_driver $reset_n $reset_master
  check_driver $held $held_master
  check_driver $load $load_master
  set limit_flops {}
  foreach bit {0 1 2 3} {
    set name "$walker.limit\[$bit\]\$_DFFE_PP_"
    cell rate_limit_w$view\_load_$bit OAI22xp33_ASAP7_75t_R A1 $held A2 [qn "$walker.prim_rate\[$bit\]\$_DFFE_PP_"] \
      B1 $load B2 rate_limit_w$view\_limit_n_$bit Y rate_limit_w$view\_kept_$bit
    cell rate_limit_w$view\_next_$bit OR2x2_ASAP7_75t_R A rate_limit_w$view\_kept_$bit B $reset_n Y rate_limit_w$view\_d_$bit
    scan_flop $name rate_limit_w$view\_d_$bit rate_limit_w$view\_limit_n_$bit "$walker.combine\[0\]\$_DFFE_PP_"
    near rate_limit_w$view\_load_$bit "$walker.combine\[0\]\$_DFFE_PP_"
    near rate_limit_w$view\_next_$bit "$walker.combine\[0\]\$_DFFE_PP_"
    near $name "$walker.combine\[0\]\$_DFFE_PP_"
    lappend limit_flops $name
  }
  stitch $limit_flops $next

  # Each axis of the combined rate r (bits hi, lo) is capped by the limit l:
  # hi' = r.hi & l.hi, lo' = (r.lo & ~r.hi & k) | (r.lo & l.lo) | (r.hi & f), with k = l.hi & ~l.lo and
  # f = l.lo & ~l.hi taken from the limit register. The cells sit at the register that they feed, so that the
  # limit register's outputs, which change only with a marker, carry the long wires.
  foreach {axis hi lo} {x 3 2 y 1 0} {
    set prefix rate_limit_w$view\_$axis
    set flop_hi "$walker.merge_rate\[$hi\]\$_DFFE_PP_"
    set flop_lo "$walker.merge_rate\[$lo\]\$_DFFE_PP_"
    set rate_hi [pin_net $flop_hi D]
    set rate_lo [pin_net $flop_lo D]
    cell $prefix\_limit_hi_gate INVx1_ASAP7_75t_R A rate_limit_w$view\_limit_n_$hi Y $prefix\_limit_hi
    cell $prefix\_limit_lo_gate INVx1_ASAP7_75t_R A rate_limit_w$view\_limit_n_$lo Y $prefix\_limit_lo
    cell $prefix\_limit_high_only_gate NOR2xp33_ASAP7_75t_R A rate_limit_w$view\_limit_n_$hi B $prefix\_limit_lo \
      Y $prefix\_limit_high_only
    cell $prefix\_limit_low_only_gate NOR2xp33_ASAP7_75t_R A rate_limit_w$view\_limit_n_$lo B $prefix\_limit_hi \
      Y $prefix\_limit_low_only
    cell $prefix\_hi_gate AND2x2_ASAP7_75t_SL A $rate_hi B $prefix\_limit_hi Y $prefix\_hi
    cell $prefix\_rate_hi_n_gate INVx1_ASAP7_75t_SL A $rate_hi Y $prefix\_rate_hi_n
    cell $prefix\_lo_gate AO322x2_ASAP7_75t_SL A1 $rate_lo A2 $prefix\_rate_hi_n A3 $prefix\_limit_high_only \
      B1 $rate_lo B2 $prefix\_limit_lo C1 $rate_hi C2 $prefix\_limit_low_only Y $prefix\_lo
    foreach part {limit_hi limit_lo limit_high_only limit_low_only hi rate_hi_n lo} {
      near $prefix\_$part\_gate $flop_hi $flop_lo
    }
    move $flop_hi D $prefix\_hi
    move $flop_lo D $prefix\_lo
  }
}
supply_new
puts "eco: [llength $new_cells] cells added by the edits"

# The constraints find the new registers by name, so they are read once the registers exist.
read_sdc constraints/magpie_tsu_func.sdc

# PLACEMENT
# Each new cell starts at the centre of its anchors, or else of the placed cells that it shares a net with,
# leaving out nets of over 16 pins (clocks, scan enables, resets). A cell whose neighbours are all new waits
# until they have a place.
# The legaliser then moves only the new cells: every start cell is locked meanwhile and gets its own status
# back afterwards.
set new_set {}
foreach name $new_cells { dict set new_set $name 1 }
set waiting $new_cells
while {[llength $waiting]} {
  set still {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach other [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}] {
      lassign [[$block findInst $other] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      }
    }
    if {![llength $xs]} {
      lappend still $name
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $waiting]} { error "eco: no place found for $still" }
  set waiting $still
}
# Start cells are locked while the legaliser runs and get their own status back afterwards.
proc legalize_new {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::status_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::status_before $name]} { $inst setPlacementStatus [dict get $::status_before $name] }
  }
  check_placement
}
legalize_new

# ROUTING
# Nets with a new pin list, or with a cell that legalisation moved, lose their wires and are routed again.
proc changed_nets {pins_before places_before} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $places_before [$inst getName]] ? [dict get $places_before [$inst getName]] : ""}]
      if {$before ne [$inst getLocation]} {
        dict set changed $name $net
        break
      }
    }
  }
  return $changed
}
proc route_changed {round pins_before places_before} {
  set report_dir $::report_dir
  set changed [changed_nets $pins_before $places_before]
  destroy_wires $changed
  puts "eco: round $round routes [dict size $changed] nets"
  file delete -force $report_dir/congestion_$round.rpt
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt
  set overflow 0
  if {[file exists $report_dir/congestion_$round.rpt]} {
    foreach line [split [read [open $report_dir/congestion_$round.rpt]] "\n"] {
      if {[string match {violation type:*} $line]} { incr overflow }
    }
  }
  set out [open $report_dir/overflow_$round.txt w]
  puts $out "gcell edges over the adjusted capacity: $overflow"
  close $out
  detailed_route -output_drc $report_dir/$round\_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  repair_route_violations $report_dir/$round\_drc.rpt $round
  set antenna_violations [check_antennas -report_file $report_dir/$round\_antenna.rpt]
  if {$antenna_violations ne "" && $antenna_violations > 0} { error "$antenna_violations antenna violations after $round" }
}
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}
route_changed eco_edit $pins_before $places_before
define_process_corner -ext_model_index 0 X
extract eco_edit
report_stage eco_edit

# TIMING REPAIR
# The new paths get hold buffers at the routed ECO's margin, and setup is repaired where the change broke
# it. Only the new cells and the repair's own buffers are legalised; the rest keeps its place.
proc net_state {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  set places {}
  foreach inst [$::block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  return [list $pins $places]
}
# Hold repair may buffer only the nets that the edits touched, so every other net is kept as it is.
lassign [net_state] pins_edit places_edit
set touched [changed_nets $pins_before $places_before]
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {![dict exists $touched [$net getName]]} { lappend kept [$net getName] }
}
set_dont_touch [get_nets $kept]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
unset_dont_touch [get_nets $kept]
legalize_new
route_changed eco_repair $pins_edit $places_edit
extract eco_repair
report_stage eco_repair

# FILL AND OUTPUTS
filler_placement $fill_cells
global_connect
check_placement
write_db $build_dir/final.odb
write_def $build_dir/magpie_tsu.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/magpie_tsu.v
file copy -force $build_dir/eco_repair.spef $build_dir/magpie_tsu.spef

# FINAL FIGURES
# The figures of the flow's final report, so that the same gate holds the ECO: unrouted nets, unsupplied pins,
# each round's overflow and router violations, and the cells that the ECO added, moved and removed.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { incr unsupplied }
  }
}
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set present $name 1
  if {![dict exists $places_before $name]} {
    incr added
  } elseif {[dict get $places_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $places_before] {
  if {![dict exists $present $name] && ![string match *FILLER* $name]} { incr removed }
}
proc overflow_of {path} {
  if {![file exists $path]} { return "no report" }
  if {![regexp {: ([0-9]+)} [read [open $path]] -> count]} { return "no report" }
  return $count
}
proc violations_of {path} {
  if {![file exists $path]} { return "no report" }
  set count 0
  foreach line [split [read [open $path]] "\n"] {
    if {[string match {violation type:*} $line]} { incr count }
  }
  return $count
}
report_stage final [list \
  "unrouted nets: $unrouted" \
  "unconnected supply pins: $unsupplied" \
  "global route: [overflow_of $report_dir/overflow_eco_edit.txt] gcell edges over the adjusted capacity" \
  "ECO global route: [overflow_of $report_dir/overflow_eco_repair.txt] gcell edges over the adjusted capacity" \
  "detailed route: [violations_of $report_dir/eco_edit_drc.rpt] violations" \
  "routed ECO: [violations_of $report_dir/eco_repair_drc.rpt] violations" \
  "cells added: $added, moved: $moved, removed: $removed"]
