set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# mean height of the pins whose names match a pattern, in microns
proc pin_height {pattern} {
  global block dbu
  set sum 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set sum [expr {$sum + [[$bterm getBBox] yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no pin matches $pattern"
  }
  return [expr {$sum / double($count) / $dbu}]
}

# margins in pixels for the side labels and the legend
set width $::env(PICTURE_WIDTH)
set side_margin 66
set top_margin 24
set bottom_margin 34
set scale [expr {($width - 2 * $side_margin) / $die_width}]
set west [expr {-$side_margin / $scale}]
set east [expr {$die_width + $side_margin / $scale}]
set south [expr {-$bottom_margin / $scale}]
set north [expr {$die_height + $top_margin / $scale}]

proc draw_glance {} {
  global block width scale west east south north die_width die_height

  # macro blockages and pin markers, without wires
  # The macros are filled in white through their M1 and M4 blockages, so that the highlight tints them.
  # Pin markers are drawn only while pin names are turned on, and only for pins on visible nets.
  gui::set_display_controls "*" visible false
  foreach layer {M1 M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color white
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # macros by role
  foreach {pattern group} {g_bank* 2 g_hist* 1 u_cold_queue* 4} {
    set count [select -type Inst -name $pattern -filter Description=Macro -highlight $group]
    gui::clear_selections
    if {$count == 0} {
      error "no macro matches $pattern"
    }
    puts "$pattern: $count macros"
  }

  # standard cells, without taps, fill and decaps
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getSourceType] eq "DIST"} {
      continue
    }
    gui::highlight_inst [$inst getName] 6
    incr count
  }
  puts "standard cells: $count"

  # pins by side
  # The viewer sizes pin markers to the die, so the labels keep clear of them by a share of its width.
  set label_gap [expr {0.03 * $die_width}]
  set line [expr {11 / $scale}]
  set lanes_y [pin_height sample*]
  add_label -position [list -$label_gap [expr {$lanes_y + $line / 2}]] -anchor "right center" -size 8 -color white "sample"
  add_label -position [list -$label_gap [expr {$lanes_y - $line / 2}]] -anchor "right center" -size 8 -color white "lanes"
  set cold_x [expr {$die_width + $label_gap}]
  set cold_y [pin_height cold_*]
  add_label -position [list $cold_x [expr {$cold_y + $line / 2}]] -anchor "left center" -size 8 -color white "cold"
  add_label -position [list $cold_x [expr {$cold_y - $line / 2}]] -anchor "left center" -size 8 -color white "output"
  add_label -position [list [expr {$die_width / 2}] -$label_gap] -anchor "top center" -size 8 -color white \
    "AHB, scan, clocks and resets"

  # legend
  # The viewer fills highlight groups 1, 2, 4 and 6 in yellow, cyan, red and dark magenta at 100 of 255
  # opacity, so the swatches give the mixes over white, and the cells, which overlap, at nearly full strength.
  # Each entry is spaced by its length at 7.5 pixels a character, since the label width is not known here.
  set legend_y [expr {$die_height + 6 / $scale}]
  set x 0
  foreach {colour text} {#9bffff "bank field" #ffff9b "histogram banks" #ff9b9b "cold queue" #800080 "standard cells"} {
    add_label -position [list $x $legend_y] -anchor "bottom left" -size 9 -color $colour "\u25a0"
    add_label -position [list [expr {$x + 13 / $scale}] $legend_y] -anchor "bottom left" -size 9 -color white $text
    set x [expr {$x + (13 + 7.5 * [string length $text] + 18) / $scale}]
  }

  save_image -width $width -area [list $west $south $east $north] $::env(PICTURE_FILE)
}

# the drawing needs the viewer, which starts here without a window
gui::show draw_glance false
