# SCAN FLOPS
# Each flop becomes the scan flop of the same size and flavour, under its own name. The scan input stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. In shift
# every gate must pass the clock, so all of them take scan_en, and the tie
# cells left driving nothing go.
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set tied [$test getNet]
  if {$tied eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr regated
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [lindex [$tied getITerms] 0]
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
    }
  }
}
puts "scan swap: $regated clock gates take scan_en"

# The reset synchronizers' flops have an asynchronous reset and no scan twin, so each gets a scan mux on D,
# kept from repair so that the stitching finds it.
set muxed 0
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] scan_mux_$muxed]
  set invert [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] scan_mux_${muxed}_inverter]
  set enable_n [odb::dbNet_create $block scan_mux_${muxed}_enable_n]
  set muxed_data [odb::dbNet_create $block scan_mux_${muxed}_d]
  [$invert findITerm A] connect $scan_enable
  [$invert findITerm Y] connect $enable_n
  [$inst findITerm D] disconnect
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $enable_n
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed_data
  [$inst findITerm D] connect $muxed_data
  $mux setDoNotTouch 1
  $muxed_data setDoNotTouch 1
  incr muxed
}
puts "scan swap: $swapped flops, $muxed scan muxes"
global_connect
