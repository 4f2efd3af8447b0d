set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply mesh that would hide them
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(PICTURE_CELLS)]} {
    # the cells named in a list, highlighted over the placed layout
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    set file [open $::env(PICTURE_CELLS)]
    foreach line [split [string trim [read $file]] \n] {
      regexp {^(\S+)} $line -> name
      select -type Inst -name $name -highlight 0
    }
    close $file
  } elseif {[info exists ::env(PICTURE_ROUTES)]} {
    gui::set_display_controls "Instances/Physical/*" visible false
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}

# the drawing needs the viewer, which starts here without a window
gui::show draw_picture false
