# ============================================================================
# check_macros.tcl : placed macros fixed, inside the core, apart
# ============================================================================

set block [ord::get_db_block]
set macro_failures {}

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
    lappend macro_failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend macro_failures "macro $name is off the manufacturing grid"
  }
  set symmetric [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY]}]
  if {[$inst getOrient] ne "R0" && !$symmetric} {
    lappend macro_failures "macro $name is turned to [$inst getOrient] without symmetry"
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
      lappend macro_failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
