# ============================================================================
# channels.tcl : rows of the channels between hardened blocks
# ============================================================================

# Boxes {x0 y0 x1 y1} of the rows no wider than CHANNEL_CLEAR_WIDTH that have
# a hardened block on both sides.
proc channel_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($::env(CHANNEL_CLEAR_WIDTH) * $dbu)}]
  set reach [expr {round(2 * $::env(MACRO_HALO) * $dbu)}]
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend block_boxes [$inst getBBox]
    }
  }
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > $width} {
      continue
    }
    set sides 0
    foreach other $block_boxes {
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
        continue
      }
      if {[$other xMax] <= [$box xMin] && [$box xMin] - [$other xMax] <= $reach} {
        set sides [expr {$sides | 1}]
      }
      if {[$other xMin] >= [$box xMax] && [$other xMin] - [$box xMax] <= $reach} {
        set sides [expr {$sides | 2}]
      }
    }
    if {$sides == 3} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# Detailed placement with the channel rows blocked, so that no cell is
# legalized into them. The blockages come off again at once, because the
# taps and end caps under them would fail the placement check.
proc place_outside_channels {} {
  set blockages {}
  if {$::env(CHANNEL_CLEAR_WIDTH) > 0} {
    foreach box [channel_rows] {
      lappend blockages [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    }
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
