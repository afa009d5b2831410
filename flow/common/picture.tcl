# Picture of a layout

set level $::env(LEVEL)
source flow/$level/config.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {LVT L RVT R SLVT SL}

# read the views and the layout's DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {LVT RVT SLVT} {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(STAGE_IN)

# draw cells and pins without the supply straps
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
