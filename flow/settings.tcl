# KIT
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set threads 8

# FLOORPLAN
# The die is the bounding box of the L at 1.3:1, and the notch is its upper right corner. The size is set
# from a placement so that cells and macros fill 62% of the L, which is 0.82 of the box.
set die_width 267.3
set die_height 205.6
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

# PLACEMENT
set place_density 0.70
set signal_layers M2-M7
