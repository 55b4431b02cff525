# Picture of a layout, read from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(INPUT_DEF)

# Cells, SRAMs and the reserved M7 bands, without rails and supply straps
save_image -resolution 0.25 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUTPUT_IMAGE)
