# Layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# Show cells, macros and pins, with the supply straps hidden, and the signal
# wires unless the picture is only of the placement
proc draw {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  if {[info exists ::env(PLACEMENT_ONLY)]} {
    gui::set_display_controls "Nets/*" visible false
  }
  set resolution 0.1
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
  }
  save_image -resolution $resolution $::env(IMAGE_FILE)
}

# Draw in a window of its own, which closes when done
gui::show draw false
