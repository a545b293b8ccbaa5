# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================

set ::env(OPEN_STAGE) 6_cts
set ::env(OPEN_CLOCK_TREE_BUILT) 1
set ::scan_enable_free $::env(SCAN_ENABLE_FREE)
source flow/corners.tcl
source flow/channels.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/7_groute_congestion.rpt \
  -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::env(REPORT_STAGE) 7_groute_before_repair
source flow/report.tcl

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
if {$::env(GRT_REPAIR_DESIGN)} {
  repair_design_scan_enable_too
}
# Setup is repaired only where some end misses the margin. On a layout that
# already meets it, the repair resized and buffered cells on paths that met,
# and once kept 14,276 new buffers that the detailed router could not route
# (run T23).
set grt_setup_wns [sta::worst_slack -max]
if {$grt_setup_wns < $::env(GRT_SETUP_MARGIN)} {
  hold_scan_enable_tree
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
  free_scan_enable_tree
} else {
  puts [format "Setup repair left out: worst slack %.1f ps meets the margin of %s ps" \
    $grt_setup_wns $::env(GRT_SETUP_MARGIN)]
}
if {$::env(GRT_REPAIR_HOLD)} {
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
}
place_outside_channels
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_groute_congestion_final.rpt

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set ::env(REPORT_STAGE) 7_groute
source flow/stage_report.tcl

write_guides $::env(RESULTS_DIR)/7_groute.guide
write_db $::env(RESULTS_DIR)/7_groute.odb
write_def $::env(RESULTS_DIR)/7_groute.def
