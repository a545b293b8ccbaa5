# ============================================================================
# ci_place.tcl : quick bank run through global placement with checks
# ============================================================================

set ::env(OPEN_STAGE) 4_pdn
source flow/open.tcl
set failures {}

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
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
# Every macro is fixed, inside the core, on the manufacturing grid, in an
# orientation its LEF allows, and apart from every other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set symmetric [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY]}]
  if {[$inst getOrient] ne "R0" && !$symmetric} {
    lappend failures "macro $name is turned to [$inst getOrient] without symmetry"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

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
