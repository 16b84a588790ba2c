set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef [file join $platform lef $ram.lef]
}
read_def $::env(DEF_FILE)

# signal and clock wiring on M2 to M7 over the cells; the supply grid would cover it
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} \
  -display_option {Layers/Pad false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
