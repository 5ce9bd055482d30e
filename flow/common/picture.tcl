# Picture of a level from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_CELLS) {
  read_lef $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(ABSTRACTS)/$block/$::env(PARTITION_VIEWS)/$block.lef
}
read_def $::env(DEF)

# Draw the cells and macros at 0.1 um a pixel, leaving out the layers that carry only the supply straps
# and the partitions' supply pins
save_image -resolution 0.1 -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE)
