# Routed top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram_256x*.lef] $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Show the M7 signal wires over the partitions, where the pass band and the long nets run
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option "Layers/$layer false"
}
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  {*}$hidden $::env(IMAGE)
puts "Image: $::env(IMAGE)"
