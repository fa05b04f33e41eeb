set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set table $::env(WALKER_TSV)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
set process [string toupper $corner]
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

# WALKER REGISTERS AND LOOP ENDPOINTS
# The loop is found from the netlist before the constraints are read, so that no case analysis can hide part
# of it.
set walker {^u_view[01][./]u_walker[./]}
set registers {}
set outputs {}
set register_names {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {![regexp $walker $name]} continue
  lappend registers $register
  dict set register_names $name 1
  lappend outputs {*}[get_pins -of_objects $register -filter "direction == output"]
}
set endpoints {}
foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[regexp $walker $name] && [regexp {/D$} $name]} { lappend endpoints $name }
}
set endpoints [lsort -unique $endpoints]
if {![llength $endpoints]} {
  puts "FAIL walker: no walker loop endpoint found"
  exit 1
}
set endpoint_pins {}
set endpoint_cells {}
foreach name $endpoints {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    puts "FAIL walker: endpoint $name does not name one pin"
    exit 1
  }
  lappend endpoint_pins $pin
  dict set endpoint_cells [file dirname $name] 1
}

# LOOP PINS
# The pins between a walker register's output and a loop endpoint. Tie cells make some constant already;
# any more that are constant once the constraints are read come from case analysis.
set fanin {}
foreach pin [get_fanin -to $endpoint_pins -flat] { dict set fanin [get_full_name $pin] 1 }
set loop_pins {}
foreach pin [get_fanout -from $outputs -flat] {
  set name [get_full_name $pin]
  if {[dict exists $fanin $name]} { dict set loop_pins $name $pin }
}
set tied {}
dict for {name pin} $loop_pins {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set tied $name 1 }
}

# CONSTRAINTS AND PARASITICS
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$routed} {
  read_spef $::env(SPEF)
  set parasitics "extracted by the flow from the routed design ($::env(SPEF)), clocks propagated through the built tree"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement, ideal clocks"
}
puts "CHECK parasitics $parasitics"
set clock [get_clocks gpu_clk]
if {[llength $clock] != 1} {
  puts "FAIL walker: the constraints define no gpu_clk"
  exit 1
}
set period [get_property $clock period]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL walker: $text"
}

# CASE ANALYSIS
set constant {}
dict for {name pin} $loop_pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1} && ![dict exists $tied $name]} { dict set constant $name $value }
}
if {[dict size $constant]} {
  set first [lindex [dict keys $constant] 0]
  fail "case analysis makes [dict size $constant] loop pins constant at $process, first $first = [dict get $constant $first]"
}
# The scan enables are held at 0 by case analysis, and none of them may lie on the loop.
set scan_enables 0
set held_enables 0
set loop_enables 0
foreach register $registers {
  foreach pin [get_pins -quiet -of_objects $register -filter "name == SE"] {
    incr scan_enables
    if {[dict exists $loop_pins [get_full_name $pin]]} {
      incr loop_enables
      fail "scan enable [get_full_name $pin] is on the loop"
    }
    if {[sta::pin_sim_logic_value $pin] eq "0"} { incr held_enables }
  }
}
set case_line "[dict size $loop_pins] loop pins, [dict size $tied] constant from tie cells, [dict size $constant] more\
  made constant by case analysis; $held_enables of the walker registers' $scan_enables scan enable pins are held\
  at 0, $loop_enables of them on the loop"
puts "CHECK case analysis at $process: $case_line"

# EXCEPTIONS IN THE CONSTRAINTS
# Every exception as the timer holds it, from write_sdc. One reaches the loop when its -from names gpu_clk or a
# walker register, its -to gpu_clk or a loop endpoint, and each -through a loop pin (an option left out
# matches anything).
proc object_kind {object} {
  if {[regexp {_p_([A-Za-z]+)$} $object -> kind]} { return $kind }
  return ""
}

proc launches_loop {objects} {
  foreach object $objects {
    switch [object_kind $object] {
      Clock { if {[get_name $object] eq "gpu_clk"} { return 1 } }
      Instance { if {[dict exists $::register_names [get_full_name $object]]} { return 1 } }
      Pin { if {[dict exists $::register_names [file dirname [get_full_name $object]]]} { return 1 } }
    }
  }
  return 0
}

proc captures_loop {objects} {
  foreach object $objects {
    switch [object_kind $object] {
      Clock { if {[get_name $object] eq "gpu_clk"} { return 1 } }
      Instance { if {[dict exists $::endpoint_cells [get_full_name $object]]} { return 1 } }
      Pin { if {[get_full_name $object] in $::endpoints} { return 1 } }
    }
  }
  return 0
}

proc crosses_loop {objects} {
  foreach object $objects {
    switch [object_kind $object] {
      Pin { set pins [list $object] }
      Net { set pins [get_pins -quiet -of_objects $object] }
      Instance { set pins [get_pins -quiet -of_objects $object] }
      LibertyCell {
        set pins {}
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [get_name $object]"] {
          lappend pins {*}[get_pins -quiet -of_objects $cell]
        }
      }
      default { set pins {} }
    }
    foreach pin $pins {
      if {[dict exists $::loop_pins [get_full_name $pin]]} { return 1 }
    }
  }
  return 0
}

proc exception_reaches_loop {kind args} {
  set from {}
  set to {}
  set throughs {}
  set objects {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$kind ne "set_disable_timing" && [regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge role]} {
      set value [concat {*}[lindex $args [incr i]]]
      switch $role {
        from { lappend from {*}$value }
        to { lappend to {*}$value }
        through { lappend throughs $value }
      }
    } elseif {$word in {-comment -from -to}} {
      incr i
    } elseif {![string match -* $word]} {
      lappend objects {*}[concat {*}$word]
    }
  }
  if {$kind eq "set_disable_timing"} { return [crosses_loop $objects] }
  if {[llength $from] && ![launches_loop $from]} { return 0 }
  if {[llength $to] && ![captures_loop $to]} { return 0 }
  foreach through $throughs {
    if {![crosses_loop $through]} { return 0 }
  }
  return 1
}

set written [file rootname $table]_$corner.sdc
write_sdc $written
set in [open $written r]
set text [read $in]
close $in
file delete $written
regsub -all {\\\n\s*} $text { } text
set exception_kinds {set_multicycle_path multicycle set_false_path false set_max_delay {path delay}
  set_min_delay {path delay} set_disable_timing disabled}
set exception_count 0
set case_objects 0
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  set name [lindex [split $words] 0]
  if {$name eq "set_case_analysis"} { incr case_objects }
  if {![dict exists $exception_kinds $name]} continue
  incr exception_count
  if {[eval [list exception_reaches_loop $name] [string range $words [string length $name] end]]} {
    set shown [regsub -all {\s+} $words { }]
    if {[string length $shown] > 160} { set shown "[string range $shown 0 156]..." }
    fail "$name in the constraints reaches the loop: $shown"
  }
}
if {$exception_count == 0 && $case_objects == 0} {
  fail "write_sdc gave no exception and no case analysis; the constraints were not read"
}
set reaching [llength [lsearch -all -glob $failures {set_* in the constraints reaches*}]]
set constraints_line "$exception_count exceptions and $case_objects case analysis settings, $reaching reaching the loop"
puts "CHECK constraints at $process: $constraints_line"

# LOOP PATHS AT EACH ENDPOINT
# The worst setup and hold path from a walker register into each endpoint. Each must be a plain check of
# gpu_clk against gpu_clk. The capture edge is taken from the required time, the capture clock's latency and
# the library margin; what is left over is the uncertainty and the reconvergence credit, far below a period.
# The next search frees these path ends, so only figures and names are kept.
proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc figure {value} { return [expr {$value in {"" -} ? "-" : [format %.1f $value]}] }

set tolerance [expr {$period / 10.0}]
set ends [find_timing_paths -from $registers -to $endpoint_pins -path_delay min_max -group_path_count 100000 \
  -endpoint_path_count 1 -unconstrained]
set found {}
set unconstrained {}
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
  if {[$end is_unconstrained]} {
    dict set unconstrained $name $check 1
  } elseif {![dict exists $found $name $check]} {
    dict set found $name $check $end
  }
}
set kinds {multicycle false {path delay} other}
foreach kind $kinds { dict set offenders $kind {} }
set plain 0
set slacks {}
set starts {}
set edges {setup {} hold {}}
foreach name $endpoints {
  set good 1
  foreach check {setup hold} {
    if {[dict exists $unconstrained $name $check]} {
      dict lappend offenders false "$name (unconstrained $check path from a walker register)"
      set good 0
      continue
    }
    if {![dict exists $found $name $check]} {
      dict lappend offenders false "$name (no $check check from a walker register)"
      set good 0
      continue
    }
    set end [dict get $found $name $check]
    if {[$end is_path_delay]} {
      dict lappend offenders {path delay} "$name ($check path under set_max_delay or set_min_delay)"
      set good 0
      continue
    }
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    if {![$end is_check] || $launch in {"" NULL} || $capture in {"" NULL}
        || [get_name $launch] ne "gpu_clk" || [get_name $capture] ne "gpu_clk"} {
      dict lappend offenders other "$name ($check path is not a gpu_clk register check)"
      set good 0
      continue
    }
    set required [ps [$end data_required_time]]
    set latency [ps [$end target_clk_delay]]
    set margin [ps [$end margin]]
    if {$check eq "setup"} {
      set edge [expr {$required + $margin - $latency}]
      set expected $period
    } else {
      set edge [expr {$required - $margin - $latency}]
      set expected 0.0
    }
    if {abs($edge - $expected) > $tolerance} {
      dict lappend offenders multicycle [format "%s (%s captured %.0f ps after launch, expected %.0f)" \
        $name $check $edge $expected]
      set good 0
      continue
    }
    dict lappend edges $check $edge
    dict set slacks $name $check [ps [$end slack]]
    if {$check eq "setup"} { dict set starts $name [get_full_name [get_property $end startpoint]] }
  }
  if {$good} { incr plain }
}
set labels {multicycle "multicycle path" false "false path" {path delay} "set_max_delay or set_min_delay"
  other "check other than gpu_clk to gpu_clk"}
set counts [list $plain]
foreach kind $kinds {
  set list [dict get $offenders $kind]
  set count [llength [lsort -unique [lmap entry $list {lindex [split $entry] 0}]]]
  lappend counts $count
  if {$count} {
    fail "[dict get $labels $kind] at $process on $count loop endpoint[expr {$count == 1 ? "" : "s"}],\
      first [lindex $list 0]"
  }
}
set exceptions_line [format "%d endpoints with plain gpu_clk setup and hold checks, %d multicycle, %d false, %d path delay, %d other" \
  {*}$counts]
foreach check {setup hold} {
  set sorted [lsort -real [dict get $edges $check]]
  if {[llength $sorted]} {
    append exceptions_line [format "; %s edges %.1f to %.1f ps after launch" $check [lindex $sorted 0] [lindex $sorted end]]
  }
}
puts "CHECK exceptions at $process: $exceptions_line"

# ALL PATHS INTO THE ENDPOINTS
# Paths from outside the walker (job, window tile, reset) end here too and must meet timing as well.
set any_setup {}
set any_hold {}
foreach name $endpoints pin $endpoint_pins {
  lappend any_setup [list $name [get_property $pin slack_max]]
  lappend any_hold [list $name [get_property $pin slack_min]]
}
set any_setup [lindex [lsort -real -index 1 $any_setup] 0]
set any_hold [lindex [lsort -real -index 1 $any_hold] 0]
foreach {check worst} [list setup $any_setup hold $any_hold] {
  if {[lindex $worst 1] < 0} {
    fail [format "negative %s slack %.1f ps at %s on a path into loop endpoint %s" $check [lindex $worst 1] $process \
      [lindex $worst 0]]
  }
}
puts [format "CHECK all paths into the loop endpoints at %s: worst setup %.1f ps, worst hold %.1f ps" $process \
  [lindex $any_setup 1] [lindex $any_hold 1]]

# STAGES
# Registers keep their RTL names; the edge-indexed vectors are flattened, 28 bits an edge.
proc register_of {name} {
  if {![regexp {^u_view([01])[./]u_walker[./]([A-Za-z_]+)((?:\[[0-9]+\])*)} $name -> view base index]} {
    return [list "" $name "" $name]
  }
  set edge ""
  if {$base in {acc row_acc step_x step_y} && [regexp {^\[([0-9]+)\]$} $index -> bit]} {
    set edge [expr {$bit / 28}]
    set index "\[$edge\]\[[expr {$bit % 28}]\]"
  }
  return [list $view $base $edge "view$view $base$index"]
}

proc role_of {base edge} {
  switch -- $base {
    cx - cy - seg_start - row_start { return position }
    acc - row_acc { return "accumulator $edge" }
    step_x - step_y { return "accumulator $edge step" }
    window { return "window select" }
    combine - prim_rate { return combiner }
    merge_rate { return "window select and combiner" }
    merge_accept { return "reject test" }
    open_valid - open_ended - open_first - open_len - open_rate - open_x - open_y - any_run - items -
    item_wr_ptr - tail_pending { return "run-merge compare" }
    item_count - item_rd_ptr { return "stall control" }
    merge_entry - merge_empty - merge_final - merge_prim_start - merge_row_start - merge_x - merge_y - prim_start {
      return "merge stage"
    }
    default { return "current job" }
  }
}

proc group_match {spec base edge} {
  if {$spec eq "*"} { return 1 }
  foreach item $spec {
    lassign [split $item :] group index
    if {$group eq $base && ($index eq "" || $index eq $edge)} { return 1 }
  }
  return 0
}

set compare_from {merge_rate open_rate merge_accept open_valid merge_row_start}
set compare_to {open_valid open_ended open_first open_len open_rate open_x open_y any_run items item_wr_ptr item_count
  tail_pending}
set stages [list \
  position * {cx cy seg_start row_start} \
  "window select and combiner" * merge_rate \
  "reject test" * merge_accept \
  "run-merge compare" $compare_from $compare_to]
foreach edge {0 1 2} {
  lappend stages "accumulator $edge" "acc:$edge row_acc:$edge step_x:$edge step_y:$edge" "acc:$edge row_acc:$edge"
}
lappend stages "stall control" item_count * "whole loop" * *

proc path_cells {end} {
  set start [get_full_name [get_property $end startpoint]]
  set cells {}
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {$name eq $start} break
    if {[get_property $pin direction] eq "output"} { dict set cells [file dirname $name] 1 }
  }
  return [dict size $cells]
}

set stage_rows {}
foreach {stage from_spec to_spec} $stages {
  set from {}
  foreach register $registers {
    lassign [register_of [get_full_name $register]] view base edge
    if {[group_match $from_spec $base $edge]} { lappend from $register }
  }
  set to {}
  foreach name $endpoints pin $endpoint_pins {
    lassign [register_of $name] view base edge
    if {[group_match $to_spec $base $edge]} { lappend to $pin }
  }
  set row [list $stage]
  foreach delay {max min} {
    set end {}
    if {[llength $from] && [llength $to]} {
      foreach candidate [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1] {
        if {[$candidate is_unconstrained]} continue
        if {$end eq "" || [$candidate slack] < [$end slack]} { set end $candidate }
      }
    }
    if {$end eq ""} {
      fail "stage $stage has no $delay path at $process"
      lappend row - - - -
      continue
    }
    lappend row [lindex [register_of [get_full_name [get_property $end startpoint]]] 3] \
      [lindex [register_of [get_full_name [get_property $end endpoint]]] 3] [path_cells $end] [ps [$end slack]]
  }
  lappend stage_rows $row
}

# ENDPOINT SLACK
# A check that failed above has no slack here.
proc slack_of {name check} {
  return [expr {[dict exists $::slacks $name $check] ? [dict get $::slacks $name $check] : "-"}]
}

set worst_setup {}
set worst_hold {}
foreach name $endpoints {
  foreach check {setup hold} {
    set slack [slack_of $name $check]
    set worst [set worst_$check]
    if {$slack ne "-" && ($worst eq "" || $slack < [lindex $worst 1])} { set worst_$check [list $name $slack] }
  }
}
foreach check {setup hold} {
  set worst [set worst_$check]
  if {$worst ne "" && [lindex $worst 1] < 0} {
    fail [format "negative %s slack %.1f ps at %s on loop endpoint %s" $check [lindex $worst 1] $process [lindex $worst 0]]
  }
}

# WORST LOOP PATH
# Only at SS, where setup is tightest.
set path_lines {}
if {$corner eq "ss" && $worst_setup ne ""} {
  set end_pin [lindex $worst_setup 0]
  set start_pin [dict get $starts $end_pin]
  set labels {}
  foreach pin [list $start_pin $end_pin] {
    lassign [register_of $pin] view base edge
    dict set labels [file dirname $pin] [role_of $base $edge]
  }
  sta::redirect_string_begin
  report_checks -from [get_cells [file dirname $start_pin]] -to [get_pins $end_pin] -path_delay max -format full \
    -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  foreach line [split [string trimright $text] "\n"] {
    foreach {cell label} $labels {
      if {[string first "$cell/" $line] >= 0} {
        append line "   <- $label"
        break
      }
    }
    if {![string match {\[WARNING*} $line]} { lappend path_lines $line }
  }
  if {![llength [lsearch -all $path_lines "*<-*"]]} {
    fail "the worst loop path report names neither of its registers"
  }
}

# SS SESSION: WRITE THE TABLE
if {$corner eq "ss"} {
  set out [open $table w]
  puts $out "corner\tss\t$period"
  puts $out "checks\t$case_line\t$constraints_line\t$exceptions_line"
  puts $out "counts\t[join $counts \t]\t[dict size $constant]"
  foreach text $failures { puts $out "failure\t$text" }
  puts $out "failures\t[llength $failures]"
  puts $out "all\t[join $any_setup \t]\t[join $any_hold \t]"
  foreach row $stage_rows { puts $out "stage\t[join $row \t]" }
  foreach name $endpoints { puts $out "endpoint\t$name\t[slack_of $name setup]\t[slack_of $name hold]" }
  foreach line $path_lines { puts $out "path\t$line" }
  puts $out "end\t[llength $endpoints]"
  close $out
  puts "CHECK [llength $endpoints] walker loop endpoints at SS, worst setup [figure [lindex $worst_setup 1]] ps,\
    worst hold [figure [lindex $worst_hold 1]] ps"
  exit [expr {[llength $failures] > 0}]
}

# FF SESSION: JOIN WITH THE SS TABLE
set ss_slacks {}
set ss_stages {}
set ss_path {}
set ss_end ""
set ss_failures ""
set ss_failure_lines {}
set ss_counts {}
if {![file exists $table]} {
  fail "$table is missing: the SS session did not run"
  exit 1
}
set in [open $table r]
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    corner { set ss_period [lindex $fields 2] }
    checks { lassign [lrange $fields 1 end] ss_case ss_constraints ss_exceptions }
    counts { set ss_counts [lrange $fields 1 end] }
    failure { lappend ss_failure_lines [lindex $fields 1] }
    failures { set ss_failures [lindex $fields 1] }
    all { lassign [lrange $fields 1 end] ss_any_setup_pin ss_any_setup ss_any_hold_pin ss_any_hold }
    stage { dict set ss_stages [lindex $fields 1] [lrange $fields 2 end] }
    endpoint { dict set ss_slacks [lindex $fields 1] [lrange $fields 2 3] }
    path { lappend ss_path [join [lrange $fields 1 end] "\t"] }
    end { set ss_end [lindex $fields 1] }
    default {
      fail "unreadable line in $table: $line"
    }
  }
}
close $in
if {$ss_end eq "" || $ss_failures eq ""} {
  fail "$table is incomplete: the SS session did not finish"
} elseif {$ss_failures > 0} {
  fail "the SS session failed $ss_failures checks"
}
if {$ss_end ne "" && $ss_end != [llength $endpoints]} {
  fail "the SS session found $ss_end loop endpoints, this one [llength $endpoints]"
}
set missing {}
foreach name $endpoints {
  if {![dict exists $ss_slacks $name]} { lappend missing $name }
}
dict for {name values} $ss_slacks {
  if {$name ni $endpoints} { lappend missing $name }
}
if {[llength $missing]} {
  fail "[llength $missing] loop endpoints are missing from one corner's table, first [lindex $missing 0]"
}

set rows {}
foreach name $endpoints {
  set ss_values [expr {[dict exists $ss_slacks $name] ? [dict get $ss_slacks $name] : {- -}}]
  lappend rows [list $name {*}$ss_values [slack_of $name setup] [slack_of $name hold]]
}
set worst {}
foreach index {1 2 3 4} {
  set values [lsearch -all -inline -not -index $index $rows -]
  if {[llength $values]} {
    set low [lindex [lsort -real -index $index $values] 0]
    dict set worst $index [list [lindex $low 0] [lindex $low $index]]
  } else {
    dict set worst $index {- -}
  }
}

# REPORT
set report_lines {}
proc line {{text ""}} { lappend ::report_lines $text }

line "Walker loop report of magpie_tsu, generated by scripts/report_walker_loop.tcl through make $::env(WALKER_TARGET)"
line "Layout commit: $::env(LAYOUT_COMMIT)"
line "Design: $::env(CHECK_DEF)"
line "Parasitics: $parasitics"
line "Constraints: $::env(SDC), gpu_clk period [format %.0f $period] ps"
line "Corners: SS and FF, one OpenROAD session each; the SS session wrote a table that the FF session joined"
line
line "A loop endpoint is the D pin of a u_view*/u_walker register that a walker register feeds. Each endpoint"
line "slack is that of the worst path from a walker register into the endpoint."
line
line "CHECKS"
line "SS case analysis: $ss_case"
line "FF case analysis: $case_line"
line "SS constraints: $ss_constraints"
line "FF constraints: $constraints_line"
line "SS exceptions: $ss_exceptions"
line "FF exceptions: $exceptions_line"
line [format "All paths into the loop endpoints: worst setup %.1f ps at SS, %.1f ps at FF; worst hold %.1f ps at SS, %.1f ps at FF" \
  $ss_any_setup [lindex $any_setup 1] $ss_any_hold [lindex $any_hold 1]]
line "The loop pins are the pins in the fanout of the walker registers' outputs that are also in the fanin of the"
line "loop endpoints; they are taken before the constraints are read. The exceptions are those of write_sdc, and"
line "one reaches the loop when its -from, each -through and its -to meet the loop (gpu_clk, a walker register, a"
line "loop pin, a loop endpoint). Each check's capture edge is its required time less the capture clock's latency,"
line "with the library setup or hold time taken back out. A setup edge must lie one gpu_clk period after launch and"
line "a hold edge at launch, both within [format %.0f $tolerance] ps, which leaves room for the clock uncertainty and the"
line "reconvergence credit only."
line
line "STAGES"
line "Each row is the worst setup path (start, end, cells on the path, slack) and the worst hold path of one"
line "stage, where a stage is the set of paths from its start registers to its end registers:"
line "  position                     any walker register to cx, cy, seg_start, row_start"
line "  window select and combiner   any walker register to merge_rate (map_code by seg_start, then rate)"
line "  reject test                  any walker register to merge_accept (sign bits of acc)"
line "  run-merge compare            merge_rate, open_rate, merge_accept, open_valid, merge_row_start to the"
line "                               open run, items, item_wr_ptr, item_count, tail_pending (extend and close)"
line "  accumulator k                acc, row_acc, step_x, step_y of edge k to acc and row_acc of edge k"
line "  stall control                item_count to every loop endpoint (advance)"
line "  whole loop                   any walker register to any loop endpoint"
line "Register names are viewN name\[edge\]\[bit\] for the edge vectors."
set header [format "%-28s %-5s %-26s %-26s %5s %9s   %-26s %-26s %5s %9s" stage corner "setup start" "setup end" \
  cells "slack ps" "hold start" "hold end" cells "slack ps"]
line $header
foreach row $stage_rows {
  set stage [lindex $row 0]
  if {[dict exists $ss_stages $stage]} {
    set ss_row [dict get $ss_stages $stage]
    line [format "%-28s %-5s %-26s %-26s %5s %9s   %-26s %-26s %5s %9s" $stage SS {*}[lrange $ss_row 0 2] \
      [figure [lindex $ss_row 3]] {*}[lrange $ss_row 4 6] [figure [lindex $ss_row 7]]]
  } else {
    fail "stage $stage is missing from the SS table"
  }
  line [format "%-28s %-5s %-26s %-26s %5s %9s   %-26s %-26s %5s %9s" "" FF {*}[lrange $row 1 3] \
    [figure [lindex $row 4]] {*}[lrange $row 5 7] [figure [lindex $row 8]]]
}
line
line "WORST LOOP PATH AT SS"
line "Combinational cells have no RTL names; each register point is marked with its stage."
foreach text $ss_path { line $text }
if {![llength $ss_path]} { fail "the SS table has no worst path" }
line
line "ENDPOINTS"
line [format "%-58s %11s %11s %11s %11s" "endpoint (sorted by setup at SS)" "setup SS" "hold SS" "setup FF" "hold FF"]
foreach row [concat [lsort -real -index 1 [lsearch -all -inline -not -index 1 $rows -]] \
    [lsearch -all -inline -index 1 $rows -]] {
  line [format "%-58s %11s %11s %11s %11s" [lindex $row 0] {*}[lmap value [lrange $row 1 4] {figure $value}]]
}
line

set summary [format "%d walker loop endpoints: worst setup %s ps at SS, %s ps at FF; worst hold %s ps at SS, %s ps at FF" \
  [llength $endpoints] {*}[lmap index {1 3 2 4} {figure [lindex [dict get $worst $index] 1]}]]
if {[llength $ss_counts] != 6} {
  fail "the SS table has no exception counts"
  set ss_counts {0 0 0 0 0 0}
}
set both [list [expr {min([lindex $ss_counts 0], [lindex $counts 0])}]]
foreach index {1 2 3 4} { lappend both [expr {max([lindex $ss_counts $index], [lindex $counts $index])}] }
lappend both [expr {max([lindex $ss_counts 5], [dict size $constant])}]
set exception_summary [format "%d endpoints with plain gpu_clk setup and hold checks at SS and FF, %d multicycle, %d false,\
  %d path delay, %d other; %d loop pins made constant by case analysis (%d loop pins, %d constant from tie cells)" \
  {*}$both [dict size $loop_pins] [dict size $tied]]
foreach text [list "CHECK $summary" "CHECK exceptions: $exception_summary" "CHECK constraints: $constraints_line"] {
  puts $text
  line $text
}
foreach text $ss_failure_lines { line "FAIL walker: $text" }
foreach text $failures { line "FAIL walker: $text" }
if {[llength $failures]} {
  set verdict "FAIL walker: [llength $failures] failed checks"
} else {
  set verdict "PASS walker"
}
puts $verdict
line $verdict

set out [open $::env(WALKER_REPORT) w]
puts $out [join $report_lines "\n"]
close $out
exit [expr {[llength $failures] > 0}]
