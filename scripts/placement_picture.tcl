# Picture of the placed block, from its DEF
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/$master.lef
}
read_def $::env(PICTURE_DEF)

save_image -width 640 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
