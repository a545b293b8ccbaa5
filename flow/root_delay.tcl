# ============================================================================
# root_delay.tcl : delay cells between a clock pin and its tree
# ============================================================================

# The free site nearest a point, within 30 um, as {distance x y orient}, or
# an empty list. Cells whose master matches a pattern of removable count as
# free room.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc free_site_near {master x y {removable {}}} {
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {round(30 * $::dbu)}]
  set nearby {}
  foreach inst [$::block getInsts] {
    set other [$inst getBBox]
    if {[$inst getPlacementStatus] ne "NONE" && ![matches_any [[$inst getMaster] getName] $removable] &&
        [$other xMax] > $x - $reach && [$other xMin] < $x + $reach &&
        [$other yMax] > $y - $reach && [$other yMin] < $y + $reach} {
      lappend nearby [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
  }
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set low [expr {max([$box xMin], $x - $reach)}]
    set high [expr {min([$box xMax] - $width, $x + $reach)}]
    for {set candidate_x [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]} \
        {$candidate_x <= $high} {incr candidate_x $site} {
      set distance [expr {abs($candidate_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set clear 1
      foreach other $nearby {
        lassign $other x0 y0 x1 y1
        if {$x0 < $candidate_x + $width && $x1 > $candidate_x && $y0 < $row_y + $height && $y1 > $row_y} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $distance $candidate_x $row_y [$row getOrient]]
      }
    }
  }
  return $best
}

# A delay cell between the clock port and its first load, on the free site
# nearest the pin, fixed there. Before routing the placement estimate is
# renewed. On a routed database (estimate 0) the caller keeps the extracted
# parasitics, and the cell is made and connected in the database directly:
# insert_buffer legalizes the rows around a new buffer, which on T36 moved
# 1,500 decap cells in the channel under the clock pin and set off the
# legalization of 4,000 cells once the channel was cleared. The new net is
# named apart from the cell, since a netlist may not give a wire and a cell
# one name. Cells whose master matches a pattern of removable (decap) then
# give up their place.
proc add_root_delay {port cell index {prefix clock_delay} {estimate 1} {removable {}}} {
  set name ${prefix}_${port}_$index
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no master $cell for $name"
  }
  if {$estimate} {
    set buffer [insert_buffer -buffer_cell $cell -net $port -buffer_name $name -net_name $name]
  } else {
    set buffer ""
    set port_net [$::block findNet $port]
    set net [odb::dbNet_create $::block ${prefix}_net_${port}_$index]
    $net setSigType [$port_net getSigType]
    set rule [$port_net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    set buffer [odb::dbInst_create $::block $master $name]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
  set bterm_box [[$::block findBTerm $port] getBBox]
  set found [free_site_near $master \
    [expr {([$bterm_box xMin] + [$bterm_box xMax]) / 2}] \
    [expr {([$bterm_box yMin] + [$bterm_box yMax]) / 2}] $removable]
  if {$found eq ""} {
    error "no free site within 30 um of the pin of $port for $name"
  }
  lassign $found distance x y orient
  set width [$master getWidth]
  set height [$master getHeight]
  set removed 0
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $buffer && [matches_any [[$inst getMaster] getName] $removable] &&
        [$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  puts [format "Clock %s: delay cell %s (%s) %.1f um from its pin%s" $port $name $cell \
    [expr {$distance / double($::dbu)}] [expr {$removed ? ", $removed decap cells removed" : ""}]]
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $buffer
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The level's registers that take one of its inputs or drive one of its
# outputs through logic, by clock pin, as the neighbours' budgets count them
# (the clocking document, section 3.1). The clock ports and the scan enable,
# which reaches every scan flop, are left out, and so are the clock gates and
# the hardened blocks, whose clock pins are no CLK pins.
proc port_register_clock_pins {} {
  set skipped [concat $::env(CLOCK_PORTS) $::env(SCAN_ENABLE)]
  set found [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
        dict set found [get_full_name $clock_pin] $name
      }
    }
  }
  return [dict keys $found]
}

# Earliest and latest mid arrival at SS over the given clock pins, with
# their pins: {early early_pin late late_pin}.
proc clock_arrival_span {pins} {
  set early 1e9
  set late -1e9
  set early_pin ""
  set late_pin ""
  foreach pin $pins {
    set arrival [clock_arrival slow [get_pins $pin]]
    if {$arrival eq ""} {
      error "clock pin $pin sees no rising clock at SS"
    }
    if {$arrival < $early} {
      set early $arrival
      set early_pin $pin
    }
    if {$arrival > $late} {
      set late $arrival
      set late_pin $pin
    }
  }
  return [list $early $early_pin $late $late_pin]
}
