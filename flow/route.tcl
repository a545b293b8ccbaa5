# ============================================================================
# route.tcl : detailed routing of the repaired global routes
# ============================================================================

set ::env(OPEN_STAGE) 7_groute
set ::env(OPEN_CLOCK_TREE_BUILT) 1
set ::scan_enable_free $::env(SCAN_ENABLE_FREE)
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $::env(REPORTS_DIR)/8_route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/8_route_antenna.rpt

write_db $::env(RESULTS_DIR)/8_route.odb
write_def $::env(RESULTS_DIR)/8_route.def

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
set ::env(REPORT_STAGE) 8_route
source flow/stage_report.tcl
