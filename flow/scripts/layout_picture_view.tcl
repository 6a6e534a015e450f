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

# Spare-cell clusters in a highlight colour of their own
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}
gui::fit
save_image -resolution 0.25 $::env(PICTURE_PNG)
