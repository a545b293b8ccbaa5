# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# A net left with a driver and no load loses its driver, and so on back.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  foreach iterm $iterms {
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $root $inst
}

set chains_by_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains_by_clock $clock]} {
    error "no scan chain for clock $clock"
  }
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
# The flops of a domain are cut into sectors of equal count around the
# centre of its scan ports, one sector a chain. Each chain runs out along one
# half of its sector and back along the other, so it starts and ends next to
# its ports.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tposition\tinstance"

dict for {clock ports} $chains_by_clock {
  set port_x 0.0
  set port_y 0.0
  foreach pair $ports {
    foreach name $pair {
      set box [[$block findBTerm $name] getBBox]
      set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set port_x [expr {$port_x / (2 * [llength $ports])}]
  set port_y [expr {$port_y / (2 * [llength $ports])}]

  set flops {}
  foreach inst [dict get $domains $clock] {
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $port_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $port_y}]
    lappend flops [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $flops]
  set chain_count [llength $ports]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $ports $chain] scan_in scan_out
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set outward [lsort -real -index 1 [lrange $flops $first [expr {$middle - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $flops $middle $last]]
    set chain_flops {}
    foreach entry [concat $outward $inward] {
      lappend chain_flops [lindex $entry 2]
    }

    # The last flop must drive no port of its own, so scan_out gets its net.
    set tail -1
    for {set i [expr {[llength $chain_flops] - 1}]} {$i >= 0} {incr i -1} {
      set net [[[lindex $chain_flops $i] findITerm QN] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        set tail $i
        break
      }
    }
    if {$tail < 0} {
      error "chain $scan_in has no flop free to drive $scan_out"
    }
    set order [concat [lreplace $chain_flops $tail $tail] [list [lindex $chain_flops $tail]]]

    set previous [port_net $block $scan_in]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
      puts $report "$chain\t$clock\t$position\t[$inst getName]"
      incr position
    }

    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      remove_dangling $old_net
    }
    $out_term connect $previous
    puts "Scan chain $chain ($clock): $position flops, $scan_in to $scan_out"
  }
}
close $report
