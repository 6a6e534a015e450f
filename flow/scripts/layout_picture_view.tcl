# ----------------------------------------------------------------------------
# layout_picture_view.tcl  View settings for the layout picture
# ----------------------------------------------------------------------------

# Supply layers hidden so that the cells and signal wires show
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true

# Highlighted cells, with the signal wires hidden so that they show
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock"  visible false
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}

# Change region: the listed cells and nets highlighted in a box of microns,
# over the cells with every wire hidden
if {[info exists ::env(PICTURE_AREA)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach {variable type group} {PICTURE_NETS Net 0 PICTURE_INSTS Inst 3} {
    set channel [open $::env($variable)]
    foreach name [split [read $channel] \n] {
      if {$name ne "" && ![string match "#*" $name]} {
        select -type $type -name [string map {\[ \\\[ \] \\\]} $name] -highlight $group
      }
    }
    close $channel
  }
  gui::zoom_to {*}$::env(PICTURE_AREA)
  save_image -area $::env(PICTURE_AREA) -resolution 0.04 $::env(PICTURE_PNG)
  return
}

gui::fit
save_image -resolution 0.25 $::env(PICTURE_PNG)
