# ============================================================================
# eco_spares.tcl : map a gate-level patch onto fixed spare cells
# ============================================================================

# The patch (ECO_PATCH) sets eco_cells, a list of {name type pins}, where
# pins pairs each pin with one of:
#   @INST/PIN   the net on that pin of the base layout
#   >INST/PIN   an output that takes that base input pin over from its net
#   >loads:INST/PIN!CELL,...  an output that takes over every load of the
#               net on INST/PIN but the named cells and scan inputs
#   @tree:PORT  the input port's net or a buffered copy of it, the nearest
#   @apart:INST/PIN:PORT  the input of the cell that drives INST/PIN which
#               does not come from PORT through buffers and inverters
#   0 or 1      the tie net of the spare's own cluster
#   NAME        a net of the patch, created as eco_NAME
# A spare flop keeps its clock, scan enable and scan input. Its output net
# already carries the scan chain, and becomes the patch net named for it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

proc base_iterm {reference} {
  set split [string last / $reference]
  set inst_name [string range $reference 0 [expr {$split - 1}]]
  set pin_name [string range $reference [expr {$split + 1}] end]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "patch: instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: pin $reference not found"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Free spares by master
# ----------------------------------------------------------------------------
proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_c[0-9]+_(low|high)$} [$net getName]]}]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "D" && ![is_tie_net [$iterm getNet]]} {
        set unused 0
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        set unused 0
      }
    } elseif {![is_tie_net [$iterm getNet]]} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free [regsub {_ASAP7_75t_[A-Z]+$} $master ""] $inst
  }
}

# ----------------------------------------------------------------------------
# Places of the patch cells
# ----------------------------------------------------------------------------
# A cell is placed near the base pins that it reads or drives, or else near
# the spares already chosen for its neighbours in the patch. Cells are taken
# in the order that puts the best-anchored first.
set known [dict create]
foreach cell $eco_cells {
  lassign $cell name type pins
  foreach {pin reference} $pins {
    if {[string match @tree:* $reference]} {
      continue
    }
    if {[string match @apart:* $reference]} {
      set reference @[lindex [split [string range $reference 7 end] :] 0]
    }
    if {[string match >loads:* $reference]} {
      set reference @[lindex [split [string range $reference 7 end] !] 0]
    }
    if {[string index $reference 0] in {@ >}} {
      dict lappend known $name [centre [[base_iterm [string range $reference 1 end]] getInst]]
    }
  }
}

proc net_users {cells} {
  set users [dict create]
  foreach cell $cells {
    lassign $cell name type pins
    foreach {pin reference} $pins {
      if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $reference]} {
        dict lappend users $reference $name
      }
    }
  }
  return $users
}
set users [net_users $eco_cells]

# Cells that share a group (the fourth field of a patch entry) go to one
# cluster, the nearest with a free spare for each of them, so that a
# register bit and its gates sit together.
set units [dict create]
foreach cell $eco_cells {
  lassign $cell name type pins group
  dict lappend units [expr {$group eq "" ? "cell:$name" : "group:$group"}] $cell
}

proc cluster_of {inst} {
  return [lindex [split [$inst getName] _] 1]
}

set chosen [dict create]
set remaining [dict keys $units]
while {[llength $remaining] > 0} {
  # Anchor of every unit left: its base pins, then its placed neighbours
  set best_unit ""
  set best_count -1
  foreach unit $remaining {
    set points {}
    foreach cell [dict get $units $unit] {
      lassign $cell name type pins
      if {[dict exists $known $name]} {
        set points [concat $points [dict get $known $name]]
      }
      foreach {pin reference} $pins {
        if {[dict exists $users $reference]} {
          foreach other [dict get $users $reference] {
            if {[dict exists $chosen $other]} {
              lappend points [centre [dict get $chosen $other]]
            }
          }
        }
      }
    }
    if {[llength $points] > $best_count} {
      set best_count [llength $points]
      set best_unit $unit
      set best_points $points
    }
  }
  set remaining [lsearch -all -inline -not -exact $remaining $best_unit]
  set cells [dict get $units $best_unit]
  if {$best_count == 0} {
    error "patch: $best_unit has no anchor"
  }
  set x 0
  set y 0
  foreach point $best_points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / $best_count}]
  set y [expr {$y / $best_count}]

  # Spares free near the anchor, by cluster and type
  set needed [dict create]
  foreach cell $cells {
    dict incr needed [lindex $cell 1]
  }
  set candidates [dict create]
  dict for {type count} $needed {
    if {![dict exists $free $type]} {
      error "patch: no free spare of type $type for $best_unit"
    }
    foreach inst [dict get $free $type] {
      lassign [centre $inst] sx sy
      dict lappend candidates [cluster_of $inst] [list $type $inst [expr {abs($sx - $x) + abs($sy - $y)}]]
    }
  }
  set best_cluster ""
  set best_distance 0
  dict for {cluster entries} $candidates {
    set fits 1
    set distance 0
    dict for {type count} $needed {
      set found [lsearch -all -index 0 $entries $type]
      if {[llength $found] < $count} {
        set fits 0
        break
      }
      set distance [expr {max($distance, [lindex [lindex $entries [lindex $found 0]] 2])}]
    }
    if {$fits && ($best_cluster eq "" || $distance < $best_distance)} {
      set best_cluster $cluster
      set best_distance $distance
    }
  }
  # A unit that fits no single cluster takes the nearest spare of each type
  foreach cell $cells {
    lassign $cell name type pins
    set nearest ""
    set nearest_distance 0
    foreach inst [dict get $free $type] {
      if {$best_cluster ne "" && [cluster_of $inst] ne $best_cluster} {
        continue
      }
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "patch: no free spare of type $type left for $name"
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $nearest]
    dict set chosen $name $nearest
    puts [format "ECO cell %-12s %-8s on %-28s %6.1f um from its anchor" $name $type \
      [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# The spares and their tie nets are held untouchable against repair, so the
# hold is lifted for the hookup and set again after it.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
}

# Patch nets driven by a spare flop take the flop's scan chain net.
set patch_nets [dict create]
foreach cell $eco_cells {
  lassign $cell name type pins
  set inst [dict get $chosen $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $type has no pin $pin ($name)"
    }
    if {[$iterm isOutputSignal] && [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $reference]} {
      if {[$iterm getNet] ne "NULL"} {
        dict set patch_nets $reference [$iterm getNet]
      } else {
        set net [odb::dbNet_create $block eco_$reference]
        $iterm connect $net
        dict set patch_nets $reference $net
      }
    }
  }
}

# Nets of PORT's tree through buffers and inverters, with their polarity
proc port_tree {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: port $port not found"
  }
  set tree [dict create [$bterm getNet] 0]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $tree $output]} {
        dict set tree $output [expr {[dict get $tree $net] ^ [string match INV* $master]}]
        lappend queue $output
      }
    }
  }
  return $tree
}

proc apart_net {reference} {
  lassign [split $reference :] pin_reference port
  set driven [[base_iterm $pin_reference] getNet]
  set driver NULL
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "patch: $pin_reference has no driver"
  }
  set tree [port_tree $port]
  set found {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $tree [$iterm getNet]]} {
      lappend found [$iterm getNet]
    }
  }
  if {[llength $found] != 1} {
    error "patch: [$driver getName] has [llength $found] inputs apart from $port"
  }
  return [lindex $found 0]
}

# The nearest net of PORT's tree with the port's own polarity
proc tree_net {port x y} {
  set best NULL
  set best_distance 0
  dict for {net inverted} [port_tree $port] {
    if {$inverted} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}


set touched {}
foreach cell $eco_cells {
  lassign $cell name type pins
  set inst [dict get $chosen $name]
  set cluster [lindex [split [$inst getName] _] 1]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      if {[string index $reference 0] eq ">"} {
        if {[string match >loads:* $reference]} {
          lassign [split [string range $reference 7 end] !] source kept
          set targets {}
          foreach load [[[base_iterm $source] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI" &&
                [[$load getInst] getName] ni [split $kept ,]} {
              lappend targets $load
            }
          }
          if {[llength $targets] == 0} {
            error "patch: $reference leaves no load"
          }
        } else {
          set targets [list [base_iterm [string range $reference 1 end]]]
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block eco_${name}_[string tolower $pin]]
          $iterm connect $net
        }
        foreach target $targets {
          set old [$target getNet]
          $target disconnect
          $target connect $net
          puts "ECO pin [[$target getInst] getName]/[[$target getMTerm] getName] moved from [$old getName] to [$net getName]"
          lappend touched $old $net
        }
      } else {
        lappend touched [dict get $patch_nets $reference]
      }
      continue
    }
    if {[string match @tree:* $reference]} {
      lassign [centre $inst] x y
      set net [tree_net [string range $reference 6 end] $x $y]
    } elseif {[string match @apart:* $reference]} {
      set net [apart_net [string range $reference 7 end]]
    } elseif {[string index $reference 0] eq "@"} {
      set net [[base_iterm [string range $reference 1 end]] getNet]
    } elseif {$reference in {0 1}} {
      set net [$block findNet spare_${cluster}_[expr {$reference ? "high" : "low"}]]
    } elseif {[dict exists $patch_nets $reference]} {
      set net [dict get $patch_nets $reference]
    } else {
      error "patch: net $reference of $name has no driver"
    }
    if {$net eq "NULL"} {
      error "patch: $reference of $name has no net"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $chosen {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set eco_touched_nets [lsort -unique $touched]
puts "ECO patch: [llength $eco_cells] spare cells used, [llength $eco_touched_nets] nets touched"
