# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(RESULTS_DIR)/$stage.def

# Cells, macros and pins only: supply wires and rows would cover them.
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# About ten pixels a micron, so that single cells show at the top level.
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pixels [expr {min(7200, max(2400, round($width_um * 10)))}]
save_image {*}$options -width $pixels $::env(RESULTS_DIR)/$stage.png
