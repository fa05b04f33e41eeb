# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef

# CORNERS
# Stages up to placement time the slow corner alone. From the clock tree on, a stage sets corners to
# {slow fast} before sourcing this file, so that repair sees setup at SS and hold at FF in one session; global
# routing adds the typical corner, where hold buffers are removed and repaired.
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
  }
  # The SRAMs have one typical view, which serves both corners.
  read_liberty {*}$scope $lib_dir/fakeram_256x64.lib
  read_liberty {*}$scope $lib_dir/fakeram7_64x28.lib
}

# Flops stay LVT, as synthesis chose them, and every flop keeps a scan twin. The clock inverters, which the
# tree does not use, stay out of data paths, where repair had sized a scan hop's inverter up to a
# CKINVDCx20 (run R09).
# The clock gates' DC variants take 106 to 207 ps of enable setup at SS against 55 to 155 ps for ICGx1 to ICGx5
# in RVT, and 32 to 91 ps in SLVT; sized up to ICGx8DC_ASAP7_75t_R, the register gates of the primitive port
# register lost 118 ps of a port path to setup at 800 ps (run R24).
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* CKINV* ICG*DC_*}
