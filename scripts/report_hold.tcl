# Endpoints that hold buffers serve, at one corner and mode a session (CORNER = ss, tt or ff; SDC of the mode),
# read from the routed DEF with a SPEF. Each endpoint gets a class from what drives it and what it is, the
# number of hold buffers on its chain, its hold slack, the chain's delay and the clock figures of its worst
# hold path, and for chains that may lose buffers the arrival at each buffer. Written to HOLD_TSV, with a count
# of buffers by class.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
set corner $::env(CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

set block [ord::get_db_block]
set ps 1e12

proc is_hold {inst} { string match hold* [$inst getName] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_net {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return "" }
  set net [$pin getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}
proc gated {net} {
  set driver [net_driver $net]
  expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

# ENDPOINTS BEHIND HOLD BUFFERS
set endpoints {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_hold [$iterm getInst]]} continue
    dict set endpoints [pin_name $iterm] $iterm
  }
  foreach bterm [$net getBTerms] {
    dict set endpoints [$bterm getName] $bterm
  }
}

# WORST HOLD PATH OF EACH ENDPOINT
# One search over the design; endpoints with more slack than the bound are only counted.
set slack_bound 80
set worst {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_bound] {
  dict set worst [string map {\\ {}} [get_full_name [$end pin]]] $end
}
puts "hold paths under $slack_bound ps: [dict size $worst]"
if {[info exists ::env(HOLD_ALL)]} {
  set out [open $::env(HOLD_ALL) w]
  dict for {pin end} $worst { puts $out "$pin\t[format %.2f [expr {[$end slack] * $ps}]]" }
  close $out
}

# Slack, the chain's delay (the endpoint's arrival less the earliest arrival at the chain's first input),
# the launch and capture clock latencies and the credit for a shared clock path, which is what the required
# time holds beyond the capture latency, the hold uncertainty and the library's hold time.
set hold_uncertainty 8.0
proc hold_row {end head source_inst} {
  global ps hold_uncertainty
  set slack [expr {[$end slack] * $ps}]
  set arrival [expr {[$end data_arrival_time] * $ps}]
  set chain_delay 0.0
  if {$head ne ""} {
    set pin [get_pins $head]
    set head_arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set chain_delay [expr {$arrival - $head_arrival}]
  }
  set capture [expr {[$end target_clk_delay] * $ps}]
  set launch ""
  if {$source_inst ne "" && [$source_inst findITerm CLK] ne "NULL"} {
    set launch [get_property [get_pins "[get_full_name [get_cells [$source_inst getName]]]/CLK"] arrival_min_rise]
  }
  set margin [expr {[$end margin] * $ps}]
  set credit [expr {[$end data_required_time] * $ps - $capture - $hold_uncertainty - $margin}]
  list [format %.1f $slack] [format %.1f $chain_delay] [format %.1f [expr {$slack - $chain_delay}]] \
    [expr {$launch eq "" ? "" : [format %.1f $launch]}] [format %.1f $capture] [format %.1f $credit] [format %.1f $margin]
}

# CHAIN AND CLASS
# A data input with a hold check of its own, as flow/hold_prune.tcl takes it.
proc hold_endpoint {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return 1 }
  set cell [$master getName]
  if {[regexp {^(SDF|DFF)} $cell]} { return [expr {$name in {D SI}}] }
  if {[regexp {^ICG} $cell]} { return [expr {$name eq "ENA"}] }
  return 0
}

# Whether a chain may lose buffers from its driver's end: free, or kept whole as branch, lockup, port, logic or
# port_fed, with the rules of flow/hold_prune.tcl. Buffers are given from the endpoint's side.
proc chain_kind {buffers driver} {
  global block
  set out_net [[[$block findInst [lindex $buffers 0]] findITerm Y] getNet]
  foreach name [lrange $buffers 1 end] {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {[llength [$net getBTerms]]} { return branch }
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads != 1} { return branch }
  }
  set loads {}
  foreach iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  foreach iterm $loads { if {[is_hold [$iterm getInst]]} { return branch } }
  if {$driver ne "" && [string match scan_lockup_* [[$driver getInst] getName]]} { return lockup }
  foreach iterm $loads { if {[string match scan_lockup_* [[$iterm getInst] getName]]} { return lockup } }
  if {[llength [$out_net getBTerms]]} { return port }
  foreach iterm $loads { if {![hold_endpoint $iterm]} { return logic } }
  if {$driver eq ""} { return port_fed }
  return free
}

proc early_arrival {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

proc chain {net} {
  set buffers {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_hold [$driver getInst]]} { return [list $buffers $driver $net] }
    lappend buffers [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set classes {}
set buffer_classes {}
set rows {}
set chains {}
dict for {name term} $endpoints {
  if {[string match *dbBTerm* $term]} {
    set net [$term getNet]
    set sink_inst ""
  } else {
    set net [$term getNet]
    set sink_inst [$term getInst]
  }
  lassign [chain $net] buffers driver head_net
  set source_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  set source_master [expr {$source_inst eq "" ? "" : [[$source_inst getMaster] getName]}]
  set from_port [expr {$source_inst eq "" || [string match port_buffer_* [$source_inst getName]]}]
  set leaf ""
  # A port buffer behind hold buffers: an output port's, or an input port's when the chain starts at the port.
  set input_buffer 0
  if {$sink_inst ne "" && [string match port_buffer_* [$sink_inst getName]]} {
    set port_net [[$sink_inst findITerm Y] getNet]
    if {[llength [$port_net getBTerms]]} {
      set name [[lindex [$port_net getBTerms] 0] getName]
      set sink_inst ""
    } else {
      set input_buffer 1
      foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [pin_name $iterm]
        if {[dict exists $worst [string map {\\ {}} $name]]} break
      }
    }
  }
  if {$input_buffer} {
    set class input_port
  } elseif {$sink_inst eq ""} {
    set class output_port
  } elseif {[[$sink_inst getMaster] isBlock]} {
    set class sram_input
  } elseif {[string match scan_lockup_* [$sink_inst getName]]} {
    set class lockup_latch
  } elseif {[string match ICG* [[$sink_inst getMaster] getName]]} {
    set class clock_gate_enable
  } elseif {$from_port} {
    set class input_port
  } elseif {[[$term getMTerm] getName] eq "SI"} {
    set launch_net [expr {$source_inst eq "" ? "" : [clock_net $source_inst]}]
    set capture_net [clock_net $sink_inst]
    # A spare flop takes the clock of a nearby branch rather than that of its chain neighbours.
    if {[string match spare_cell_* [$sink_inst getName]] || ($source_inst ne "" && [string match spare_cell_* [$source_inst getName]])} {
      set class scan_spare
    } elseif {[string match scan_lockup_* [$source_inst getName]]} {
      set class scan_after_lockup
    } elseif {$launch_net ne "" && $launch_net eq $capture_net} {
      set class scan_one_leaf
    } else {
      set class scan_between_leaves
    }
    if {$launch_net ne "" && $capture_net ne ""} {
      set leaf "[expr {[gated $launch_net] ? {gated} : {free}}]>[expr {[gated $capture_net] ? {gated} : {free}}]"
    }
  } elseif {[[$sink_inst getMaster] getName] ne "" && [regexp {^(SDF|DFF)} [[$sink_inst getMaster] getName]]} {
    set class functional_data
  } else {
    set class logic_input
  }
  foreach buffer $buffers { dict lappend buffer_classes $buffer $class }
  set kind [expr {[llength $buffers] ? [chain_kind $buffers $driver] : "none"}]
  if {$kind eq "free"} {
    dict set chains $name [list [lreverse $buffers] [get_pins "[get_full_name [get_cells [$sink_inst getName]]]/[[$term getMTerm] getName]"]]
  }
  set kinds($name) [list $kind [join [lreverse $buffers] ,]]

  set pin_key [string map {\\ {}} $name]
  if {![dict exists $worst $pin_key]} {
    lappend rows [list $name $class $leaf [llength $buffers] ">$slack_bound"]
    continue
  }
  set end [dict get $worst $pin_key]
  set head [expr {[llength $buffers] ? "[lindex $buffers end]/A" : ""}]
  if {[catch {hold_row $end $head $source_inst} row]} { error "$name: $row" }
  lappend rows [list $name $class $leaf [llength $buffers] {*}$row [expr {$source_inst eq "" ? "" : [$source_inst getName]}]]
}

# CHAINS THAT MAY LOSE BUFFERS
# Every endpoint of a free chain, above the bound too: its worst slack, whether that path keeps one clock, and the
# earliest arrival at each buffer's input from the driver's end, then at the endpoint. Taking the first k buffers
# away takes the k-th arrival less the first off the slack, as flow/hold_prune.tcl reckons it.
set free_ends {}
set missing {}
dict for {name chain} $chains {
  set pin_key [string map {\\ {}} $name]
  if {[dict exists $worst $pin_key]} {
    dict set free_ends $name [dict get $worst $pin_key]
  } else {
    lappend missing [lindex $chain 1]
  }
}
if {[llength $missing]} {
  foreach end [find_timing_paths -path_delay min -to $missing -group_path_count [llength $missing] -endpoint_path_count 1] {
    dict set free_ends [get_full_name [$end pin]] $end
  }
}
puts "free chains' endpoints: [dict size $chains], timed above $slack_bound ps: [llength $missing]"
set chain_columns {}
dict for {name chain} $chains {
  lassign $chain buffers pin
  set key [get_full_name $pin]
  if {![dict exists $free_ends $key]} { set key $name }
  if {![dict exists $free_ends $key]} {
    dict set chain_columns $name [list unconstrained "" ""]
    continue
  }
  set end [dict get $free_ends $key]
  set same_clock 0
  catch { set same_clock [expr {[get_name [get_property $end startpoint_clock]] eq [get_name [$end target_clk]]}] }
  set arrivals {}
  foreach buffer $buffers { lappend arrivals [format %.2f [early_arrival [get_pins [get_full_name [get_cells $buffer]]/A]]] }
  lappend arrivals [format %.2f [early_arrival $pin]]
  dict set chain_columns $name [list [format %.2f [expr {[$end slack] * $ps}]] $same_clock [join $arrivals ,]]
}

# REPORT
set out [open $::env(HOLD_TSV) w]
puts $out [join {endpoint class clocks buffers slack_ps chain_ps slack_without_ps launch_latency_ps capture_latency_ps crpr_ps hold_time_ps source chain_kind chain worst_slack_ps same_clock arrivals_ps} \t]
foreach row $rows {
  set name [lindex $row 0]
  while {[llength $row] < 12} { lappend row "" }
  set extra [expr {[dict exists $chain_columns $name] ? [dict get $chain_columns $name] : [list "" "" ""]}]
  puts $out [join [list {*}$row {*}$kinds($name) {*}$extra] \t]
}
close $out
set counts {}
dict for {buffer names} $buffer_classes {
  set names [lsort -unique $names]
  dict incr counts [expr {[llength $names] == 1 ? $names : "mixed"}]
}
puts "hold buffers [dict size $buffer_classes] on [dict size $endpoints] endpoints at $corner"
foreach class [lsort [dict keys $counts]] { puts [format "class %-22s %5d buffers" $class [dict get $counts $class]] }
