# ECO picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# Highlight the nets that the change routed and the spare cells it used, over the region they span
proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  set nets [open $::env(ECO_NETS)]
  foreach name [split [string trim [read $nets]] \n] {
    select -type Net -name $name -highlight 0
  }
  close $nets
  foreach name $::env(ECO_CELLS) {
    select -type Inst -name $name -highlight 1
  }
  gui::zoom_to {*}$::env(ECO_AREA)
  save_image -area $::env(ECO_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}

gui::show draw false
