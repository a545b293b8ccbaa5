# ============================================================================
# floorplan.tcl : outline, rows, macros, pins and taps
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB_SS)] && $::env(BLOCK_LIB_SS) ne ""} {
  read_liberty $::env(BLOCK_LIB_SS)
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------
source $::env(FLOORPLAN_TCL)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $::env(IO_PLACEMENT_TCL)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# The tap inserter leaves rows shorter than SHORT_ROW_LENGTH without a tap,
# so those rows get one at their centre here.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set short_limit [expr {round($::env(SHORT_ROW_LENGTH) * $dbu)}]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  if {$length >= $short_limit} {
    continue
  }
  set covered 0
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    continue
  }
  set sites [expr {($length - $tap_width) / $site_width / 2}]
  set x [expr {[$box xMin] + $sites * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_$added_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr added_taps
}
puts "Taps added to short rows: $added_taps"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source flow/check_macros.tcl
if {[llength $macro_failures] > 0} {
  error [join $macro_failures "\n"]
}
report_design_area

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
