# ============================================================================
# finish.tcl : fill, final netlist, parasitics and constraints
# ============================================================================

set ::env(OPEN_STAGE) 9_eco
set ::env(OPEN_CLOCK_TREE_BUILT) 1
set ::block_views_extracted 1
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Only filler is added here. Decap went in before detailed routing, because
# its M1 shapes beyond the rails could break spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which would drop the
# router's patches from them.
write_db $::env(RESULTS_DIR)/10_final.odb
write_def $::env(RESULTS_DIR)/10_final.def
write_verilog $::env(RESULTS_DIR)/10_final.v
# The decap cells hold devices and stay in the power netlist with the taps.
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/10_final_power.v

# The final SPEF is the open extractor's, as sign-off extracts the final DEF
# (flow/extract_routed.tcl), read at both corners.
set_propagated_clock [all_clocks]
source flow/extract_routed.tcl
file delete $::env(RESULTS_DIR)/10_final.spef
extract_routed $::env(RESULTS_DIR)/10_final.def $::env(RESULTS_DIR)/10_final.spef
write_sdc $::env(RESULTS_DIR)/10_final.sdc

set ::env(REPORT_STAGE) 10_final
source flow/stage_report.tcl
