read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef [glob $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
# the supply straps on M8 and M9 would cover the whole block
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/M8 false} -display_option {Layers/V8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
