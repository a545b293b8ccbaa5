# ============================================================================
# sf_bank_floorplan.tcl : bank outline and macro placement
# ============================================================================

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
set aspect $::env(CORE_ASPECT_RATIO)
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$core_area / $width}]
  set taps [expr {($height / $row_height) * ($width / $::env(TAP_DISTANCE) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set width [expr {ceil($width / (20 * $site_width)) * 20 * $site_width}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
puts [format "Core from the sum %.3f x %.3f um" $width $height]

# The outline frozen with the RTL stands in for the sum once it is set.
if {$::env(CORE_WIDTH) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}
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
# Directory: two facing pairs along the far edge
# ----------------------------------------------------------------------------
# In each pair the left macro is mirrored so that both pin edges face the
# channel between them, where that pair's compare logic is placed.
set directory [find_macros fakeram_256x128 *]
set dir_width 16.72
set dir_height 84.0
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
# Pending-eviction macro between the directory and the pins
# ----------------------------------------------------------------------------
# Its pins face the directory, and it sits above the dirty-line buffer so the
# acknowledgement path from the data pins stays short.
set pet [concat [find_macros fakeregfile_64x64 $::env(PET_MACRO)] [find_macros fakeregfile_32x46 $::env(PET_MACRO)]]
set pet_x [expr {$directory_x1 + $::env(PET_GAP)}]
set pet_y [expr {$dlb_y + $rf_height + $::env(PET_GAP)}]
place_block $pet $pet_x $pet_y R0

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
