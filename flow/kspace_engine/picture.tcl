# Picture of a top level layout

set level $::env(LEVEL)
source flow/$level/config.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# read the kit, the macros and the layout's DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach view $blocks {
  read_lef $::env(BLOCK_VIEWS)/$view.lef
}
read_def $::env(STAGE_IN)

# Draw cells, macros and pins without the supply straps, at 0.1 um a pixel,
# since cells under about two pixels are not drawn.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
