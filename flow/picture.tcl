# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(RESULTS_DIR)/$stage.def

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

save_image -resolution 0.1 $::env(RESULTS_DIR)/$stage.png
