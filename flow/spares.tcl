# ============================================================================
# spares.tcl : spare cell clusters on a fixed grid
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# A grid cell with fewer than SPARE_SMALL_LIMIT logic cells gets the small
# cluster. The ties come first, then the cells that they hold.
proc cluster_list {cells} {
  set result [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]
  foreach {master count} $cells {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "spare master $master not found"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend result $master
    }
  }
  return $result
}
set full_cluster [cluster_list $::env(SPARE_CELLS)]
set small_cluster [cluster_list $::env(SPARE_SMALL_CELLS)]

# ----------------------------------------------------------------------------
# Occupied areas
# ----------------------------------------------------------------------------
# Fixed cells, macro halos and placement blockages. Movable cells are only
# globally placed here, and the legalizer moves them off the spares later.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ne "FIRM" && $status ne "LOCKED" && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {taken x0 y0 x1 y1} {
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Rows by height
# ----------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

# ----------------------------------------------------------------------------
# Clock of the nearest register
# ----------------------------------------------------------------------------
# A spare flop takes the clock port of the nearest register, on the net of
# the port itself, so it joins the ungated tree of that clock.
proc port_clock_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $inst]
  }
}

proc nearest_clock {registers x y} {
  set best NULL
  set best_distance 1e30
  foreach entry $registers {
    lassign $entry rx ry inst
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return [port_clock_net [[$best findITerm CLK] getNet]]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The grid is centred on the core and shifted by SPARE_OFFSET_X and _Y. A
# grid point with rows free near it gets a cluster, the small one unless
# SPARE_SMALL_LIMIT logic cells are placed nearer to it than to any other
# point. Repair buffers the long nets later, in the channels too. The
# cluster stays within half a pitch of its point. Each cluster
# fills row segments of at most SPARE_ROW_WIDTH in the rows nearest its
# point, with two sites between cells for the legalizer's padding.
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set row_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
set origin_x [expr {([$core xMin] + [$core xMax]) / 2 + round($::env(SPARE_OFFSET_X) * $dbu)}]
set origin_y [expr {([$core yMin] + [$core yMax]) / 2 + round($::env(SPARE_OFFSET_Y) * $dbu)}]
set first_column [expr {int(ceil(double([$core xMin] - $origin_x) / $pitch_x))}]
set last_column [expr {int(floor(double([$core xMax] - $origin_x) / $pitch_x))}]
set first_line [expr {int(ceil(double([$core yMin] - $origin_y) / $pitch_y))}]
set last_line [expr {int(floor(double([$core yMax] - $origin_y) / $pitch_y))}]

set logic_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {int(floor((([$box xMin] + [$box xMax]) / 2.0 - $origin_x) / $pitch_x + 0.5))}]
  set line [expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 - $origin_y) / $pitch_y + 0.5))}]
  set column [expr {max($first_column, min($last_column, $column))}]
  set line [expr {max($first_line, min($last_line, $line))}]
  dict incr logic_cells $column,$line
}

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set power [$block findNet $::env(SPARE_POWER_NET)]
set ground [$block findNet $::env(SPARE_GROUND_NET)]
if {$scan_enable eq "NULL" || $power eq "NULL" || $ground eq "NULL"} {
  error "scan enable or supply net not found"
}

proc place_cluster {gx gy cluster_cells} {
  upvar rows rows taken taken db db row_width row_width \
        pitch_x pitch_x pitch_y pitch_y
  set reach [expr {$pitch_x / 2}]
  # Rows by distance from the grid point
  set order {}
  foreach entry $rows {
    lassign $entry y row
    set height [[$row getSite] getHeight]
    if {$y >= $gy - $pitch_y / 2 && $y + $height <= $gy + $pitch_y / 2} {
      lappend order [list [expr {abs($y - $gy)}] $row]
    }
  }
  set order [lsort -integer -index 0 $order]
  foreach start_x [list $gx [expr {$gx - $reach / 2}] [expr {$gx + $reach / 2}] \
                       [expr {$gx - $reach}] [expr {$gx + $reach}]] {
    set spots {}
    set claimed {}
    set remaining $cluster_cells
    foreach entry $order {
      set row [lindex $entry 1]
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($start_x - $row_width / 2 - [$box xMin]) / $site_width) * $site_width}]
      set x [expr {max($x, [$box xMin] + 2 * $site_width, $gx - $reach)}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set limit [expr {min($x + $row_width, [$box xMax] - 2 * $site_width, $gx + $reach)}]
      set placed_here {}
      while {[llength $remaining] > 0} {
        set master [$db findMaster [lindex $remaining 0]]
        set x1 [expr {$x + [$master getWidth]}]
        if {$x1 > $limit} {
          break
        }
        if {![is_free [concat $taken $claimed] [expr {$x - 2 * $site_width}] [$box yMin] \
                [expr {$x1 + 2 * $site_width}] [$box yMax]]} {
          set x [expr {$x + $site_width}]
          continue
        }
        lappend placed_here [list [lindex $remaining 0] $x [$box yMin] [$row getOrient]]
        lappend claimed [list $x [$box yMin] $x1 [$box yMax]]
        set remaining [lrange $remaining 1 end]
        set x [expr {$x1 + 2 * $site_width}]
      }
      set spots [concat $spots $placed_here]
      if {[llength $remaining] == 0} {
        return [list $spots $claimed]
      }
    }
  }
  return {}
}

proc connect_supply {inst power ground} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect $power
    } elseif {$type eq "GROUND"} {
      $iterm connect $ground
    }
  }
}

set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "cluster\tinstance\tmaster\tx_um\ty_um"
set clusters 0
set skipped 0
for {set line $first_line} {$line <= $last_line} {incr line} {
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set gx [expr {$origin_x + $column * $pitch_x}]
    set gy [expr {$origin_y + $line * $pitch_y}]
    set count [expr {[dict exists $logic_cells $column,$line] ? [dict get $logic_cells $column,$line] : 0}]
    set cells [expr {$count < $::env(SPARE_SMALL_LIMIT) ? $small_cluster : $full_cluster}]
    set result [place_cluster $gx $gy $cells]
    if {[llength $result] == 0} {
      incr skipped
      continue
    }
    lassign $result spots claimed
    set taken [concat $taken $claimed]
    set cluster [format c%02d $clusters]
    set clock_net [nearest_clock $registers $gx $gy]
    if {$clock_net eq "NULL"} {
      error "no clock port found for spare cluster $cluster"
    }

    # Ties first, then the cells that they hold
    set index 0
    set low_net NULL
    set high_net NULL
    foreach spot $spots {
      lassign $spot master_name x y orient
      set master [$db findMaster $master_name]
      set kind [string tolower [lindex [split $master_name _] 0]]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${index}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      connect_supply $inst $power $ground
      puts $report "$cluster\t[$inst getName]\t$master_name\t[format %.3f [expr {double($x) / $dbu}]]\t[format %.3f [expr {double($y) / $dbu}]]"
      incr index

      if {$master_name eq $::env(SPARE_TIE_LOW)} {
        set low_net [odb::dbNet_create $block spare_${cluster}_low]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $low_net
          }
        }
        continue
      }
      if {$master_name eq $::env(SPARE_TIE_HIGH)} {
        set high_net [odb::dbNet_create $block spare_${cluster}_high]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $high_net
          }
        }
        continue
      }

      # Data inputs low, scan enable and clock on their nets, outputs open
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$pin ne "SI"} {
          $iterm connect $low_net
        }
      }
    }
    incr clusters
  }
}
close $report

# The spares and their tie nets keep their cells through every later
# repair. The flops stay free, since the tree builder stops on a flop that
# it may not touch.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spare clusters: $clusters placed, $skipped grid points without room"
