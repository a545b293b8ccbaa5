# ============================================================================
# route.tcl : decap and detailed routing of the repaired global routes
# ============================================================================

set ::env(OPEN_STAGE) 7_groute
set ::env(OPEN_CLOCK_TREE_BUILT) 1
set ::scan_enable_free $::env(SCAN_ENABLE_FREE)
source flow/corners.tcl

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

# Intervals {x0 x1} merged where they touch or overlap
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

# Spans {x0 x1} of boxes {x0 y0 x1 y1}, keyed by the bottom of each row
# that a box covers
proc spans_by_row {boxes} {
  set found [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $::row_base) / $::row_height)}]
    for {set y [expr {$::row_base + $first * $::row_height}]} {$y < $y1} {incr y $::row_height} {
      if {$y + $::row_height > $y0} {
        dict lappend found $y [list $x0 $x1]
      }
    }
  }
  return $found
}

proc grown_box {box margin} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------
# The decap cells carry M1 beyond their rails, which can break spacing to
# wires routed before them. They are therefore placed ahead of detailed
# routing, and the finish stage adds filler only.
set decap_masters {}
foreach name $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "decap cell $name is not in the libraries"
  }
  lappend decap_masters [list $master [$master getWidth]]
}
set decap_masters [lsort -integer -decreasing -index 1 $decap_masters]
set narrowest [lindex $decap_masters end 1]

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_base [[$block getCoreArea] yMin]

# Clock drivers and macros
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      dict set clock_drivers [$inst getName] $inst
    }
  }
}
set served {}
dict for {name inst} $clock_drivers {
  lappend served [grown_box [$inst getBBox] [micron $::env(DECAP_CLOCK_REACH)]]
}

# The rows under a macro's halo are cut away, so the reach is counted from
# the halo's edge.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend served [grown_box [$inst getBBox] [micron [expr {$::env(MACRO_HALO) + $::env(DECAP_MACRO_REACH)}]]]
    incr macros
  }
}
set served_spans [spans_by_row $served]

# Occupied sites
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taken_spans [spans_by_row $taken]

# Served areas take decap wherever it fits. Elsewhere each gap keeps
# DECAP_KEEP_FREE at both ends, so that the ECO stage still finds sites for
# hold buffers and larger cells beside the logic. The rest takes filler.
# The decap stays movable, so that the ECO's legalizer can push it aside
# where it frees the cells around an edit.
set keep [expr {int(ceil(double([micron $::env(DECAP_KEEP_FREE)]) / $site_width)) * $site_width}]
set placed [dict create]
set placed_served 0
set index 0
foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]

  set gaps {}
  set x $row_x0
  if {[dict exists $taken_spans $y]} {
    foreach span [merge_spans [dict get $taken_spans $y]] {
      lassign $span x0 x1
      if {$x1 <= $row_x0 || $x0 >= $row_x1} {
        continue
      }
      if {$x0 > $x} {
        lappend gaps [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
  }
  if {$x < $row_x1} {
    lappend gaps [list $x $row_x1]
  }

  set row_served {}
  if {[dict exists $served_spans $y]} {
    set row_served [merge_spans [dict get $served_spans $y]]
  }

  foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    set open {}
    if {$gap_x1 - $gap_x0 - 2 * $keep >= $narrowest} {
      lappend open [list [expr {$gap_x0 + $keep}] [expr {$gap_x1 - $keep}]]
    }
    foreach span $row_served {
      set x0 [expr {max([lindex $span 0], $gap_x0)}]
      set x1 [expr {min([lindex $span 1], $gap_x1)}]
      if {$x1 > $x0} {
        lappend open [list $x0 $x1]
      }
    }

    # Widest cell that fits, on the site grid from the left
    foreach part [merge_spans $open] {
      lassign $part x0 x1
      set x [expr {$row_x0 + ($x0 - $row_x0 + $site_width - 1) / $site_width * $site_width}]
      set x1 [expr {$row_x0 + ($x1 - $row_x0) / $site_width * $site_width}]
      while {$x1 - $x >= $narrowest} {
        foreach entry $decap_masters {
          lassign $entry master width
          if {$width <= $x1 - $x} {
            break
          }
        }
        while {[$block findInst DECAP_$index] ne "NULL"} {
          incr index
        }
        set inst [odb::dbInst_create $block $master DECAP_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict incr placed [$master getName]
        foreach span $row_served {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            incr placed_served
            break
          }
        }
        set x [expr {$x + $width}]
      }
    }
  }
}

global_connect
check_placement -verbose

# Counts and area
set count 0
set area 0.0
set liberty_views 0
foreach entry $decap_masters {
  set master [lindex $entry 0]
  set name [$master getName]
  set number [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
  set cell_area [expr {$number * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  puts [format "Decap %-22s %7d cells %10.2f um2" $name $number $cell_area]
  incr count $number
  set area [expr {$area + $cell_area}]
  incr liberty_views [llength [get_lib_cells -quiet */$name]]
}
puts [format "Decap %-22s %7d cells %10.2f um2" total $count $area]
puts [format "Decap beside clock drivers and macros: %d cells, %d drivers, %d macros" \
  $placed_served [dict size $clock_drivers] $macros]
if {$liberty_views == 0} {
  puts "Decap capacitance: not available, the Liberty files have no decap cells and the LEF gives none"
} else {
  puts "Decap capacitance: not available, the LEF gives none and Liberty has no such figure"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $::env(REPORTS_DIR)/8_route_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/8_route_antenna.rpt

write_db $::env(RESULTS_DIR)/8_route.odb
write_def $::env(RESULTS_DIR)/8_route.def

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
source flow/extract_routed.tcl
extract_routed $::env(RESULTS_DIR)/8_route.def $::env(RESULTS_DIR)/8_route.spef
set ::env(REPORT_STAGE) 8_route
source flow/stage_report.tcl
