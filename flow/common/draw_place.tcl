# Placement picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram_256x*.lef] $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Show the cells and macros, leaving out the supply straps and the upper layers
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} $::env(IMAGE)
puts "Image: $::env(IMAGE)"
