# ============================================================================
# sf_top_floorplan.tcl : top outline and the eight bank placements
# ============================================================================

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline from the bank outline, the spine and the front end
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected 8 bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set margin $::env(CORE_MARGIN)
set spine $::env(SPINE_HEIGHT)
set channel $::env(BANK_CHANNEL)
set front_end $::env(FRONT_END_WIDTH)
set core_width [expr {$front_end + 4 * $bank_width + 3 * $channel}]
set core_height [expr {2 * $bank_height + $spine}]
puts [format "Bank %.3f x %.3f um, core %.3f x %.3f um" \
  $bank_width $bank_height $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Upper row u_bank0..3 and lower row u_bank4..7, west to east, every pin edge
# facing the spine. The lower row is mirrored about the spine and the east
# half about the vertical centre line, so the data pins of every bank face
# the spine centre. Bank s and bank s+4 share spine station s.
#
# The bank's pins sit on its M5 tracks (offset 0.012 um, pitch 0.048 um), so
# an R0 or MX bank needs its x on the 0.048 um grid and an MY or R180 bank an
# x of 0.024 um past it. The location is snapped down here, because the
# macro placer's own snap may push the east column past the core edge.
set upper_y [expr {$margin + $bank_height + $spine}]
set lower_y $margin
set orients {R0 R0 MY MY MX MX R180 R180}
foreach entry $banks {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {$margin + $front_end + $column * ($bank_width + $channel)}]
  set pin_offset [expr {[lindex $orients $index] in {MY R180} ? 0.024 : 0.0}]
  set x [expr {floor(($x - $pin_offset) / 0.048 + 1e-6) * 0.048 + $pin_offset}]
  set y [expr {$index < 4 ? $upper_y : $lower_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $orients $index]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-out halos
# ----------------------------------------------------------------------------
set halo $::env(MACRO_HALO)
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [micron $halo]}] [expr {[$box yMin] - [micron $halo]}] \
    [expr {[$box xMax] + [micron $halo]}] [expr {[$box yMax] + [micron $halo]}]
}
