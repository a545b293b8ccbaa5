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

# Cells, macros and pins only: supply wires and rows would cover them.
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 2400 $::env(RESULTS_DIR)/$stage.png
