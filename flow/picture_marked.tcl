source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x28.lef
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells, macros and pins only: the supply nets and the signal wires would cover the placement. The cells of
# interest are marked on the image afterwards (scripts/mark_picture.py).
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false} {Layers/M8 false}
    {Layers/M9 false} {Layers/V8 false} {Layers/V7 false}} {
  lappend options -display_option $option
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
