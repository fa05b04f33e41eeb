# KIT
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set threads 8

# FLOORPLAN
# The die is the bounding box of the L at 1.3:1, and the notch is its upper right corner. The size is set
# from a placement so that cells and macros fill 62% of the L, which is 0.82 of the box.
set die_width 243.9
set die_height 187.6
set notch_width [expr {0.4 * $die_width}]
set notch_height [expr {0.45 * $die_height}]
set core_margin 1.08
set site_name asap7sc7p5t

# MACROS
set macro_halo 5.0
set pin_channel 10.0
set pin_side_keepout 1.0

# POWER
set power_net VDD
set ground_net VSS

# SPARE CELLS
# Mix, Vt, pitch and reach are derived in the plan, section "Spare cells". A group lies in one row within
# spare_reach of its grid point; a point with no row in reach (inside a macro's keep-out or the notch) gets
# no group.
set spare_group [dict create SDFHx1 2 NAND2x1 2 NOR2x1 3 INVx2 3 BUFx4 1 OAI21x1 1 AO22x1 1 TIEHIx1 1 \
  TIELOx1 1]
set spare_tied_high {NOR2x1 OAI21x1}
set spare_flavour L
set spare_pitch 12.1
set spare_reach 6.0
set spare_max_reach 12.1  ;# Manhattan, any row point to the nearest spare gate or flop, as routed

# PLACEMENT
set place_density 0.70
set signal_layers M2-M7

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_gate ICGx4_ASAP7_75t_R
set gpu_clk_root_delay {BUFx2_ASAP7_75t_L}

# TIMING REPAIR
# Each stage's hold margin is the next stage's margin plus the 99th percentile of the hold slack that the
# next stage's estimate takes away at FF, over endpoints within 15 ps of a miss; the routed ECO keeps the
# largest loss from the flow's extraction to sign-off's (run R15). Measured again on the unit-gated tree of
# release 1.1 (run R22, and the plan, section "Hold margins").
set cts_hold_margin 10
set route_hold_margin 5.5
set eco_hold_margin 3.5
# The hand-off Liberty models read an input port's hold about 6 ps worse than flat timing does, and the port
# timing table must keep at least the insertion change at FF on every input group (run R30), so the input port
# sessions repair those paths to the ECO's margin plus that gap.
set port_hold_margin 10

# ROUTING
# At 0.2 on M4 to M7 one gcell edge stayed one track over in the middle of the die (79.8, 92.3) after
# every repair; at 0.15 none did, with the same slack and no router violation (run R09).
set route_adjustments {M2 0.5 M3 0.3 M4-M7 0.15}

# FILL
# Each flavour has its own fillers, so that a gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set tap_cell TAPCELL_ASAP7_75t_L
