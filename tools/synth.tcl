# ============================================================================
# synth.tcl : gate synthesis of one level with gatesyn
# ============================================================================

set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, because the first file sets the units (ps, fF).
foreach lib $::env(SS_LIB_FILES) {
  read_liberty -dont_use $::env(DONT_USE_CELLS) $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design rules and register handling
# ----------------------------------------------------------------------------
# Registers keep their source names and polarity so that the RTL-to-netlist
# check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

if {$::env(CLOCK_GATE_CELL) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set rtl_options [list -top $::env(DESIGN_NAME)]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)
link_design $::env(DESIGN_NAME)
set sdc_options {}
foreach folder $::env(SDC_READ_DIR) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
if {$::env(CLOCK_GATE_CELL) ne ""} {
  write_hints $out/stages
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/1_synth.v
write_register_record $reports/synth_registers.tsv
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
