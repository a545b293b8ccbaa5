# ============================================================================
# route_picture.tcl : small picture of a routed level
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF) $::env(BLOCK_LEF)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def

# Supply wires and tracks hide the signal routing at this size.
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
