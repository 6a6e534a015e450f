# ----------------------------------------------------------------------------
# layout_picture.tcl  Small PNG of a database for the run records
# ----------------------------------------------------------------------------
# Usage: PICTURE_ODB=<odb> PICTURE_PNG=<png> openroad -no_init -no_splash -exit layout_picture.tcl
# (with QT_QPA_PLATFORM=offscreen on a machine without a display)

read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] layout_picture_view.tcl]" false
