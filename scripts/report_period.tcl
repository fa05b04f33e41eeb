# Setup of a routed layout at the period of the constraints given, one corner a session (CORNER = ss or ff),
# with the extracted parasitics (SPEF) and the built tree. Writes every endpoint whose setup slack is under
# SLACK_LIMIT ps to PERIOD_TSV with its start and end unit, and the worst path of each pair of units, with its
# clocks expanded, to PERIOD_PATHS. scripts/period_analysis.py reads both.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
set corner $::env(CORNER)
set process [dict get {ss SS ff FF} $corner]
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
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} { error "no SPEF given" }
read_spef $::env(SPEF)

set limit $::env(SLACK_LIMIT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# Unit of a named register: the view's unit, the register side's half, the spare cells, or the top-level module
# instance.
proc unit_of_name {name} {
  if {[string match spare_cell_* [plain $name]]} { return spare_cells }
  set parts [split [plain $name] .]
  if {[llength $parts] < 2} { return "" }
  if {[regexp {^u_(view[01]|regs)$} [lindex $parts 0]]} { return "[lindex $parts 0].[lindex $parts 1]" }
  return [lindex $parts 0]
}

# An unnamed cell (a clock gate that synthesis inferred, a port buffer) takes the unit of the first named
# register or gate that its output reaches, searched breadth-first.
proc unit_of_cell {inst} {
  set name [get_full_name $inst]
  set unit [unit_of_name $name]
  if {$unit ne ""} { return $unit }
  set frontier [list $inst]
  set seen [dict create $name 1]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_cell [get_cells -of_objects $load]
          set load_name [get_full_name $load_cell]
          if {[dict exists $seen $load_name]} continue
          dict set seen $load_name 1
          set unit [unit_of_name $load_name]
          # Spare flops hang on the units' gated leaves and say nothing of the gate above them.
          if {$unit eq "spare_cells"} continue
          if {$unit ne ""} { return $unit }
          lappend next $load_cell
        }
      }
    }
    set frontier $next
  }
  return "unknown"
}

proc unit_of_pin {pin} {
  if {[get_property $pin is_port]} {
    set port [plain [get_full_name $pin]]
    regsub {\[.*$} $port {} port
    return "port $port"
  }
  set cell [get_cells -of_objects $pin]
  set unit [unit_of_cell $cell]
  # A clock gate's enable is an endpoint of its own kind.
  if {[string match ICG* [get_property $cell ref_name]]} { append unit " gate" }
  return $unit
}

proc location {pin} {
  global block dbu
  if {[get_property $pin is_port]} {
    set term [$block findBTerm [get_full_name $pin]]
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
puts "endpoints under $limit ps at $corner: [llength $ends]"

set out [open $::env(PERIOD_TSV) w]
puts $out [join {slack_ps start_unit end_unit start end} \t]
set worst {}
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start_unit [unit_of_pin $start_pin]
  set end_unit [unit_of_pin $end_pin]
  set slack [expr {[$end slack] * 1e12}]
  puts $out [join [list [format %.1f $slack] $start_unit $end_unit [plain [get_full_name $start_pin]] \
    [plain [get_full_name $end_pin]]] \t]
  set key [list $start_unit $end_unit]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start_pin $end_pin]
  }
}
close $out

# The worst path of each pair of units, with both clock paths expanded, and the places of its two ends.
set paths $::env(PERIOD_PATHS)
close [open $paths w]
dict for {key value} $worst {
  lassign $value slack start_pin end_pin
  set file [open $paths a]
  puts $file "GROUP [lindex $key 0] -> [lindex $key 1]"
  puts $file "SLACK [format %.1f $slack]"
  puts $file "START_AT [location $start_pin]"
  puts $file "END_AT [location $end_pin]"
  close $file
  set from [expr {[get_property $start_pin is_port] ? [get_ports [get_full_name $start_pin]] : $start_pin}]
  report_checks -path_delay max -from $from -to $end_pin -format full_clock_expanded -fields {input_pin} \
    -digits 1 >> $paths
  set file [open $paths a]
  puts $file "END GROUP"
  close $file
}
puts "groups: [dict size $worst]"
