# ============================================================================
# ci_place.tcl : quick bank run through global placement with checks
# ============================================================================

set ::env(OPEN_STAGE) 4_pdn
source flow/open.tcl
set failures {}

# ----------------------------------------------------------------------------
# Global placement, spares and scan chains
# ----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/spares.tcl
source flow/scan_stitch.tcl
global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set endpoint_report $::env(REPORTS_DIR)/5_global_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
if {[file size $endpoint_report] > 0} {
  lappend failures "unconstrained endpoints, see $endpoint_report"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
source flow/check_macros.tcl
set failures [concat $failures $macro_failures]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/5_global.odb
write_def $::env(RESULTS_DIR)/5_global.def
write_verilog $::env(RESULTS_DIR)/5_global.v

# The equivalence copy leaves out the scan outputs, which the RTL ties low.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(RESULTS_DIR)/5_global_equiv.v

foreach failure $failures {
  puts "CI check failed: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] CI checks failed"
}
puts "CI checks passed: endpoints, constraints, macros, supplies"
