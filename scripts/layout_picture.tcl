# Picture of the routed block, from its DEF
source flow/config
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# Macros and the wires of M1 to M3, which show where the cells sit. The upper layers are left out, because
# at this size their long wires cover everything below them and swell the file past 300 KB.
set hidden {}
foreach layer {V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  {*}$hidden \
  $::env(PICTURE_PNG)
