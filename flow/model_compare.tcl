# FLAT TIMING OF THE HAND-OFF VIEWS
# Each port arc as the Liberty models state it, timed flat at one corner. Inputs are launched through their
# budgets' reference pins, so every figure is taken as a difference from the port's own arrival.
set corner $::env(COMPARE_CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set output_path $::env(COMPARE_OUT)

# LIBRARIES
# The same files as the flow's, at this corner alone. The layout tool links the netlist against the cell
# abstracts, which sta has no command to read.
if {[info commands read_lef] ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeram7_64x28.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_verilog $::env(COMPARE_NETLIST)
link_design magpie_tsu
read_spef $::env(COMPARE_SPEF)

# CONSTRAINTS
# The derates, output loads and driving cells are held aside and applied one at a time after the models' own
# conditions have been timed, so that each one's share shows alone. The loads must stay out of the first
# read: sta kept the 4 fF on the output nets when set_load 0 followed before the first timing update.
set held {set_timing_derate {} set_driving_cell {} set_load {}}
set kept {}
set command ""
set source [open $::env(COMPARE_SDC)]
foreach line [split [read $source] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} continue
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {[dict exists $held $name]} {
    dict lappend held $name [string trim $command]
  } else {
    append kept $command
  }
  set command ""
}
close $source
if {[string trim $command] ne ""} { error "$::env(COMPARE_SDC) ends inside a command" }
set base_sdc [file rootname $output_path].sdc
set sdc [open $base_sdc w]
puts -nonewline $sdc $kept
close $sdc
set ::clock_tree_built 1
read_sdc $base_sdc
puts "held aside: [join [lmap {name commands} $held {format "%d %s" [llength $commands] $name}] ", "]"

# MODEL CONDITIONS
# An ideal edge at every input, no load outside the outputs, and no uncertainty, where the models' tables
# have their first entries.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $clock_ports $name]} { lappend inputs $name }
}
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]

# INPUT BATCHES
# One path search costs about a quarter of a second whatever its size, so inputs whose endpoints do not meet
# are searched together: each endpoint then has paths from one input alone.
set batches {}
set taken {}
set reach {}
foreach name $inputs {
  dict set reach $name [lmap pin [get_fanout -from [get_ports $name] -endpoints_only] {get_full_name $pin}]
}
foreach name [lsort -command {apply {{a b} {
  upvar 1 reach reach
  expr {[llength [dict get $reach $b]] - [llength [dict get $reach $a]]}
}}} $inputs] {
  set ends [dict get $reach $name]
  if {![llength $ends]} continue
  set index 0
  while {$index < [llength $batches]} {
    set clash 0
    foreach end $ends {
      if {[dict exists $taken $index $end]} { set clash 1; break }
    }
    if {!$clash} break
    incr index
  }
  if {$index == [llength $batches]} { lappend batches {} }
  lset batches $index [concat [lindex $batches $index] [list $name]]
  foreach end $ends { dict set taken $index $end 1 }
}
puts "[llength $inputs] inputs in [llength $batches] batches"

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# The launching clock and edge of a data path, from its tag.
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
    error "unreadable path tag: [$path tag]"
  }
  list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc record {kind port rf clock value where} {
  upvar #0 worst worst
  set key [list $kind $port $rf $clock]
  set late [expr {$kind ne "early"}]
  if {![dict exists $worst $key] || ($late ? $value > [lindex [dict get $worst $key] 0]
                                          : $value < [lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $value $where]
  }
}

# MEASURE
proc measure {condition channel} {
  global batches outputs
  set ::worst {}
  set started [clock seconds]

  # inputs to registers, per edge at the input
  set through 0
  foreach batch $batches {
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from [get_ports $batch] -path_delay min_max \
                          -group_path_count 10000000 -endpoint_path_count 1] {
        set path [$path_end path]
        set start [$path start_path]
        set port [get_full_name [$start pin]]
        set end [get_full_name [$path_end pin]]
        if {[string first / $end] < 0} {
          incr through
          puts $channel [join [list $condition through $port $rf - 0 $end] "\t"]
          continue
        }
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL"} { error "$port to $end: no capturing clock" }
        if {[$edge transition] ne "^"} { error "$port to $end: captured on a falling edge, which the models lack" }
        set clock [get_name [$edge clock]]
        set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
        # A path delay that ignores the clock's latency reports none, but the model counts it.
        if {[$path_end is_path_delay]} {
          set latency [expr {[[$path_end target_clk_path] arrival] - [$edge time]}]
        } else {
          set latency [$path_end target_clk_delay]
        }
        if {[$path_end min_max] eq "max"} {
          record setup $port $rf $clock [expr {$data - $latency + [$path_end margin]}] $end
        } else {
          record hold $port $rf $clock [expr {$latency - $data + [$path_end margin]}] $end
        }
      }
    }
  }

  # registers to outputs, per edge at the output
  foreach name $outputs {
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_to [get_ports $name] -path_delay min_max -group_path_count 16 \
                          -endpoint_path_count 16] {
        set start [[$path_end path] start_path]
        if {[string first / [get_full_name [$start pin]]] < 0} continue
        lassign [launch_edge $start] clock edge
        if {$edge ne "rise"} { error "$name: launched on a falling edge, which the models lack" }
        set delay [expr {[$path_end data_arrival_time] - [[sta::find_clock $clock] time rise]}]
        set kind [expr {[$path_end min_max] eq "max" ? "late" : "early"}]
        record $kind $name $rf $clock $delay [get_full_name [$start pin]]
      }
    }
  }

  dict for {key found} $::worst {
    lassign $key kind port rf clock
    lassign $found value where
    puts $channel [join [list $condition $kind $port $rf $clock [ps $value] $where] "\t"]
  }
  puts "$condition: [dict size $::worst] arcs, $through paths from an input to an output,\
    [expr {[clock seconds] - $started}] s"
}

# CONDITIONS
# The models' own conditions first, then each held-aside constraint alone.
set channel [open $output_path.new w]
puts $channel [join {condition kind port edge clock ps where} "\t"]
dict for {name commands} $held {
  set forms [lsort -unique [lmap command $commands {regsub -all {\s+(-library\s+\S+|\[get_\w+ (\{[^\}]*\}|[^]]*)\])} $command ""}]]
  puts $channel [join [list held $name [llength $commands] [join $forms "; "]] "\t"]
}
measure bare $channel

foreach command [dict get $held set_timing_derate] { eval $command }
measure derates $channel
unset_timing_derate

foreach command [dict get $held set_load] { eval $command }
measure load $channel
set_load 0 [all_outputs]

# DRIVER SLEWS
# A driving cell can't be taken off again, and its own delay is no part of the block, so only its slew at each
# port is kept: the design is read again and timed with those slews. The hand-off constraints name the slow
# library's cells, which the fast session has not read, so the cell is taken from this corner's libraries.
foreach command [dict get $held set_driving_cell] { eval [regsub {\s-library\s+\S+} $command ""] }
find_timing_paths -path_delay min_max -group_path_count 1
set slews {}
foreach port [concat $inputs [dict keys $clock_ports]] {
  foreach side {max min} {
    foreach rf {rise fall} {
      set slew [get_property [get_ports $port] slew_${side}_$rf]
      lappend slews [list $port $rf $side $slew]
      puts $channel [join [list slew - $port $rf $side [format %.4f $slew] -] "\t"]
    }
  }
}

read_verilog $::env(COMPARE_NETLIST)
link_design magpie_tsu
read_spef $::env(COMPARE_SPEF)
read_sdc $base_sdc
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]
foreach slew $slews {
  lassign $slew port rf side value
  set_input_transition -$rf -$side $value [get_ports $port]
}
measure slews $channel
foreach command [dict get $held set_timing_derate] { eval $command }
measure slewed $channel

puts $channel "end $corner"
close $channel
file rename -force $output_path.new $output_path
