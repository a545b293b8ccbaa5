# ============================================================================
# place.tcl : global placement, scan stitching, repair, detailed placement
# ============================================================================

set ::env(OPEN_STAGE) 4_pdn
source flow/open.tcl

set placer_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placer_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placer_options -routability_driven
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Modules listed in PLACE_PADDING_INSTANCES (pattern and sites a side) keep
# extra room beside each cell, which spreads them over more rows and tracks.
foreach {pattern sites} $::env(PLACE_PADDING_INSTANCES) {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}
global_placement {*}$placer_options

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl
global_placement -incremental {*}$placer_options

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The scan enable is held at 0 by case analysis, which keeps the repair from
# buffering it. The hold is lifted for this step so that the fan-out limit
# builds its buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# ----------------------------------------------------------------------------
# Detailed placement and setup repair
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set ::env(REPORT_STAGE) 5_place
source flow/report.tcl

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v
write_sdc $::env(RESULTS_DIR)/5_place.sdc
