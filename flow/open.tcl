# ============================================================================
# open.tcl : load a saved stage with its timing views
# ============================================================================

foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB_SS)] && $::env(BLOCK_LIB_SS) ne ""} {
  read_liberty $::env(BLOCK_LIB_SS)
}
read_db $::env(RESULTS_DIR)/$::env(OPEN_STAGE).odb
read_sdc $::env(SDC_FILE)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
