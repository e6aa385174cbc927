# Picture of the routed calicut_npd for the README, without fill, supplies, M8 and M9

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# About 800 pixels across the die
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set ::picture_resolution [expr {$width / 800.0}]

gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
