# ============================================================================
# corners.tcl : load a saved stage at the slow and fast corners
# ============================================================================

# The macros have a typical view only, which serves both corners under the
# wider derate of the constraints.
define_corners slow fast
foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_SS)] {
  read_liberty -corner slow $lib
}
# Blocks are repaired against their budget views, which ask at each input
# for the minimum budget plus its margin. A stage that sets
# ::block_views_extracted reports on the extracted views instead, as
# sign-off reads them.
set fast_block_libs $::env(BLOCK_LIB_FF)
if {![info exists ::block_views_extracted] && [info exists ::env(BLOCK_LIB_FF_BUDGET)] &&
    $::env(BLOCK_LIB_FF_BUDGET) ne ""} {
  set fast_block_libs $::env(BLOCK_LIB_FF_BUDGET)
}
foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES) $fast_block_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(OPEN_STAGE).odb

set ::clock_tree_built $::env(OPEN_CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
