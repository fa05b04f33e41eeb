# Placed setup paths at SS grouped by their RTL registers: for each pair of start and end register (bits and
# views folded together), the worst slack, the number of failing endpoints and the logic depth in cells.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set path_limit [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]

# Instance part of a pin's name, or empty for a port.
proc owner {name} {
  set cut [string last / $name]
  if {$cut < 0} { return "" }
  return [string range $name 0 [expr {$cut - 1}]]
}

# RTL name of a register instance or port: view folded, bit and cell suffix dropped.
proc rtl_name {name} {
  set inst [owner $name]
  if {$inst eq ""} { return "port [regsub {\[.*$} $name {}]" }
  regsub {\$.*$} $inst {} inst
  regsub -all {\[[0-9]+\]} $inst {} inst
  regsub {^u_view[01]} $inst {u_viewN} inst
  return $inst
}

# Slack of a path end comes in seconds.
set slack_scale 1e12
set groups {}
set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
foreach path_end $ends {
  # The path's pins run from the endpoint back through the launching clock network.
  set names [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  set first 0
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set here [lindex $names $index]
    set next [lindex $names [expr {$index + 1}]]
    if {[owner $here] ne "" && [owner $here] eq [owner $next] && [regexp {/(CLK|clk)$} $here] && ![regexp {/GCLK$} $next]} {
      set first $index
      break
    }
  }
  set start [lindex $names $first]
  set end [lindex $names end]
  set cells {}
  foreach name [lrange $names [expr {$first + 2}] end-1] {
    if {[owner $name] ne ""} { dict set cells [owner $name] 1 }
  }
  set depth [dict size $cells]
  set key [list [rtl_name $start] [rtl_name $end]]
  set slack [$path_end slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count deepest
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {max($deepest, $depth)}]]
  } else {
    dict set groups $key [list $slack 1 $depth]
  }
}

puts "RTL PATHS: [llength $ends] failing endpoints at SS, in [dict size $groups] register pairs"
puts [format "%9s %6s %5s  %s" "slack ps" "ends" depth "start -> end"]
set rows {}
dict for {key value} $groups { lappend rows [concat $key $value] }
foreach row [lsort -real -index 2 $rows] {
  lassign $row start end worst count depth
  puts [format "%9.1f %6d %5d  %s -> %s" [expr {$worst * $slack_scale}] $count $depth $start $end]
}
