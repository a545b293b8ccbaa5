# ============================================================================
# stage_report.tcl : timing, clock and cell-mix figures of a stage
# ============================================================================

source flow/report.tcl
source flow/clock_arrival.tcl
report_clock_arrivals $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_clock.txt

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------
# Hold buffers are the delay cells that hold repair adds, spares aside.
# Taps, fill and macros are left out of both counts.
set counted 0
set counted_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr counted
  set counted_area [expr {$counted_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match HB* $name] && ![string match spare_* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set mix [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_cells.txt w]
puts $mix [format "cells             %d" $counted]
puts $mix [format "cell_area_um2     %.1f" $counted_area]
puts $mix [format "slvt_share_pct    %.1f" [expr {100.0 * $slvt / $counted}]]
puts $mix [format "hold_cells        %d" $hold_cells]
puts $mix [format "hold_area_pct     %.2f" [expr {100.0 * $hold_area / $counted_area}]]
close $mix
