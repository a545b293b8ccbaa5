# ============================================================================
# sf_bank_wide_floorplan.tcl : bank outline and macro placement of the wide
# derivative
# ============================================================================
# The derivative's region fixes the core height (CORE_ROWS rows), and the
# width follows from the utilization. The directory is eight one-way
# macros (DIR_MACRO) in four mirrored pairs along the far edge; the
# dirty-line buffer pairs hold the east end of the pin edge as in the
# release 1.3 bank, and the pending-eviction macro stands west of them in
# the same band, its pins towards the lookup logic (the floorplan document,
# section on the wide derivative).

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# The memory pins are on M4 at multiples of 0.048 um from the macro's edge,
# so y is snapped down to that grid here. The macro placer's own snap may go
# up and push a macro at the far edge out of the core.
proc place_block {inst x y orient} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps are counted at one per TAP_DISTANCE of row plus two end caps.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {$::env(CORE_ROWS) * $row_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {$core_area / $height}]
  set taps [expr {($height / $row_height) * ($width / $::env(TAP_DISTANCE) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set width [expr {ceil($width / (20 * $site_width)) * 20 * $site_width}]
puts [format "Core width from the sum %.3f um" $width]

# The width of release 1.5 stands in for the sum once it is set.
if {$::env(CORE_WIDTH) ne ""} {
  set width $::env(CORE_WIDTH)
}
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(CORE_MARGIN)

puts [format "Cell area %.1f um2, macro area %.1f um2, taps %.0f" $cell_area $macro_area $taps]
puts [format "Core %.3f x %.3f um (%.1f um2), utilization %.1f%%" $width $height \
  [expr {$width * $height}] \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Directory: four facing pairs along the far edge
# ----------------------------------------------------------------------------
# In each pair the left macro is mirrored so that both pin edges face the
# channel between them, where that pair's parity and compare logic is
# placed. The macros are taken in name order, so ways 0 and 1 make the
# west pair.
set directory [find_macros $::env(DIR_MACRO) *]
if {[llength $directory] != $::env(DIR_MACRO_COUNT)} {
  error "expected $::env(DIR_MACRO_COUNT) $::env(DIR_MACRO) macros, found [llength $directory]"
}
set dir_master [[lindex $directory 0] getMaster]
set dir_width [expr {[$dir_master getWidth] / double($dbu)}]
set dir_height [expr {[$dir_master getHeight] / double($dbu)}]
set dir_y [expr {$core_y1 - $dir_height}]
set pair_width [expr {2 * $dir_width + $::env(DIR_CHANNEL)}]
set pair_gap $::env(DIR_PAIR_GAP)
set x $core_x0
foreach {left right} $directory {
  place_block $left $x $dir_y MY
  place_block $right [expr {$x + $dir_width + $::env(DIR_CHANNEL)}] $dir_y R0
  set x [expr {$x + $pair_width + $pair_gap}]
}
set directory_x1 [expr {$x - $pair_gap}]

# ----------------------------------------------------------------------------
# Dirty-line buffer: two facing pairs at the data end of the pin edge
# ----------------------------------------------------------------------------
set dlb [find_macros fakeregfile_64x64 $::env(DLB_MACROS)]
set rf_width 8.36
set rf_height 28.0
set dlb_pair [expr {2 * $rf_width + $::env(DLB_CHANNEL)}]
set dlb_y [expr {$core_y0 + $::env(PIN_BAND)}]
set x [expr {$core_x1 - 2 * $dlb_pair - $::env(DLB_PAIR_GAP)}]
foreach {left right} $dlb {
  place_block $left $x $dlb_y MY
  place_block $right [expr {$x + $rf_width + $::env(DLB_CHANNEL)}] $dlb_y R0
  set x [expr {$x + $dlb_pair + $::env(DLB_PAIR_GAP)}]
}
set dlb_x0 [expr {$core_x1 - 2 * $dlb_pair - $::env(DLB_PAIR_GAP)}]

# ----------------------------------------------------------------------------
# Pending-eviction macro west of the dirty-line buffer
# ----------------------------------------------------------------------------
# The band under the directory is too low for the table above the buffer,
# so it stands beside it, its pins facing west towards the lookup logic.
set pet [concat [find_macros fakeregfile_64x64 $::env(PET_MACRO)] [find_macros fakeregfile_32x46 $::env(PET_MACRO)]]
set pet_x [expr {$dlb_x0 - $::env(PET_GAP) - $rf_width}]
place_block $pet $pet_x $dlb_y R0

# ----------------------------------------------------------------------------
# Keep-out halos
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$box xMin] - [micron $halo]}] [expr {[$box yMin] - [micron $halo]}] \
      [expr {[$box xMax] + [micron $halo]}] [expr {[$box yMax] + [micron $halo]}]]
  }
}
