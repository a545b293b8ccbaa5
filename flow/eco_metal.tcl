# ============================================================================
# eco_metal.tcl : metal-only ECO on spare cells of a final layout
# ============================================================================

# The base level's final database is read, with its fill, at both corners.
set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_BASE_DIR)
set ::env(OPEN_STAGE) 10_final
set ::env(OPEN_CLOCK_TREE_BUILT) 1
set ::block_views_extracted 1
source flow/corners.tcl
set ::env(RESULTS_DIR) $results_dir

proc read_file {name} {
  set file [open $name r]
  set text [read $file]
  close $file
  return $text
}

# ----------------------------------------------------------------------------
# Patch on the spares
# ----------------------------------------------------------------------------
set instances_before [llength [$block getInsts]]
global_route -start_incremental -allow_congestion
source flow/eco_spares.tcl

# Nets whose pins changed lose their wires and are routed again. No cell is
# added, moved or removed.
foreach net $eco_touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength [$block getInsts]] != $instances_before} {
  error "the ECO changed the number of instances"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
for {set pass 0} {$pass < $::env(ECO_ROUTE_PASSES)} {incr pass} {
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/10_final_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
  set violations [regexp -all {violation type} [read_file $::env(REPORTS_DIR)/10_final_drc.rpt]]
  puts "ECO route pass $pass: $violations routing violations"
  if {$violations == 0} {
    break
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/10_final_antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/10_final.odb
write_def $::env(RESULTS_DIR)/10_final.def
write_verilog $::env(RESULTS_DIR)/10_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/10_final_power.v

set_propagated_clock [all_clocks]
source flow/extract_routed.tcl
file delete $::env(RESULTS_DIR)/10_final.spef
extract_routed $::env(RESULTS_DIR)/10_final.def $::env(RESULTS_DIR)/10_final.spef
write_sdc $::env(RESULTS_DIR)/10_final.sdc

set ::env(REPORT_STAGE) 10_final
source flow/stage_report.tcl
