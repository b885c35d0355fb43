# Picture of the placed top

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells, macros and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(PLACED_DEF)

# Draw cells, macros and pins without the supply nets
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
