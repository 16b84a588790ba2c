set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef [file join $platform lef $ram.lef]
}
read_def $::env(DEF_FILE)

# cells, macros and blockages; the grid and the M7 obstructions would hide them
save_image -width 1600 -display_option {Layers/* false} -display_option {Blockages/* true} $::env(IMAGE_FILE)
