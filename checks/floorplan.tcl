# ============================================================================
# floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

set failures 0

proc result {verdict item figure} {
  puts [format "%-4s  %-24s %s" $verdict $item $figure]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc judge {ok item figure} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $figure
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result FAIL setting "$name is not set"
    return ""
  }
  return $::env($name)
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)[0-9A-Za-z]*_ASAP7} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(CK)?INV} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Loads reached from a net through repeaters, with their inversion count
proc loads_through_repeaters {net} {
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] \
                           [expr {$inversions + [is_inverter $master]}]]
        }
      } else {
        lappend loads [list pin $iterm $inversions]
      }
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set level [setting DESIGN_NAME]
set def_file [setting CHECK_DEF]
set floorplan_def [setting CHECK_FLOORPLAN_DEF]
foreach file [list $def_file $floorplan_def] {
  if {![file exists $file]} {
    result FAIL input "$file is missing"
    exit 1
  }
}

foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting MACRO_LEF]] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  if {![file exists $::env(BLOCK_LEF)]} {
    result FAIL input "$::env(BLOCK_LEF) is missing"
    exit 1
  }
  read_lef $::env(BLOCK_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $level in $def_file"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# Targets by level: pin edges and layers from the floorplan document
# (sections 3 and 6), routing layers and chain counts from the specification
if {$level eq "sf_bank"} {
  set top_routing_layer M6
  set top_supply_layer M6
  set chain_count 4
  set pin_rules {
    {*        bottom {M5}}
  }
} else {
  set top_routing_layer M7
  set top_supply_layer M9
  set chain_count 4
  set pin_rules {
    {tp_*      left   {M4 M6}}
    {clk       top    {M7}}
    {axi_*     left   {M4 M6}}
    {rst_n     left   {M4 M6}}
    {rst_axi_n left   {M4 M6}}
    {slice_id* left   {M4 M6}}
    {mesh_*    top    {M7}}
    {ha_*      bottom {M7}}
  }

  # Chains 4b to 4b+3 belong to bank b, whose pins lie on the edge beside
  # it. The top's own chains and the enable are on the west edge.
  for {set chain 0} {$chain < 32} {incr chain} {
    set edge [expr {$chain < 16 ? "top" : "bottom"}]
    foreach port {scan_in scan_out} {
      lappend pin_rules [list "$port\\\[$chain\\\]" $edge {M7}]
    }
  }
  lappend pin_rules {scan_* left {M4 M6}}
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, from the floorplan DEF of the same
# build. The bank outline is sized to CORE_UTILIZATION and then rounded up to
# whole steps of 20 sites and two rows, which lowers the figure by at most
# 0.7 points at the bank's size. A band of one point either side therefore
# means that the outline still matches the netlist it was sized from.
set band 1.0
set core_area [expr {[$core dx] * double([$core dy])}]
set used_area 0.0
set missing_masters {}
set file [open $floorplan_def r]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      lappend missing_masters $master_name
      continue
    }
    set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight])}]
  }
}
close $file
set floorplan_utilization [expr {100.0 * $used_area / $core_area}]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]

if {[llength $missing_masters] > 0} {
  result FAIL utilization "masters without a view: [lsort -unique $missing_masters]"
} elseif {$level eq "sf_bank"} {
  set target [setting CORE_UTILIZATION]
  judge [expr {abs($floorplan_utilization - $target) <= $band}] utilization \
    [format "%.1f%% at the floorplan, held to %.1f%% to %.1f%% (%.1f%% in %s)" \
       $floorplan_utilization [expr {$target - $band}] [expr {$target + $band}] \
       $placed_utilization [file tail $def_file]]
} else {
  result NOTE utilization [format "%.1f%% at the floorplan, %.1f%% in %s, banks counted; not held at the top" \
                             $floorplan_utilization $placed_utilization [file tail $def_file]]
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set uncovered {}
foreach entry $halo_boxes {
  lassign $entry inst x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered [$inst getName]
  }
}
judge [expr {[llength $macros] > 0 && [llength $uncovered] == 0}] "halo blockages" \
  [format "%d of %d macros have a %.1f um placement blockage%s" \
     [expr {[llength $macros] - [llength $uncovered]}] [llength $macros] [um $halo] \
     [expr {[llength $uncovered] ? ", missing: [lrange $uncovered 0 3]" : ""}]]

# Only a legalized placement is held to the halos. After global placement
# alone the cells are still off the rows, and detailed placement moves them
# out of the blockages.
set row_origins [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_origins $y [list $x [$row getSpacing]]
}
set intruders {}
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] ||
      ($x - [lindex [dict get $row_origins $y] 0]) % [lindex [dict get $row_origins $y] 1] != 0} {
    incr off_rows
    continue
  }
  set box [$inst getBBox]
  foreach entry $halo_boxes {
    lassign $entry macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
      break
    }
  }
}
if {$off_rows > 0} {
  result NOTE "halo clear" "$off_rows cells are not on row sites, so the placement is not legalized and halos are not judged"
} else {
  judge [expr {[llength $intruders] == 0}] "halo clear" \
    [format "%d cells inside a macro halo%s" [llength $intruders] \
       [expr {[llength $intruders] ? ", first: [lindex $intruders 0]" : ""}]]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Locations are snapped to the 0.048 um pin grid, so a channel may be short
# of its setting by less than one grid step.
set snap 0.048

proc gap_x {left right} {
  return [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
}

proc gap_y {lower upper} {
  return [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
}

proc by_x {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

proc match_macros {master_pattern name_pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc channel {item measured wanted} {
  judge [expr {$measured <= $wanted + 1e-3 && $measured >= $wanted - $::snap - 1e-3}] $item \
    [format "%.3f um, setting %.3f um" $measured $wanted]
}

set closest ""
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
    set distance [expr {max($dx, $dy)}]
    if {$closest eq "" || $distance < [lindex $closest 0]} {
      set closest [list $distance [$first getName] [$second getName]]
    }
  }
}
if {$closest ne ""} {
  lassign $closest distance first second
  judge [expr {$distance >= 2 * $halo}] "macro spacing" \
    [format "closest pair %.3f um apart (%s, %s), two halos need %.3f um" \
       [um $distance] $first $second [um [expr {2 * $halo}]]]
}

# The directory is DIR_MACRO_COUNT macros of DIR_MACRO in facing pairs, four
# 256x128 in release 1.3 and eight 256x64 in the wide derivative, whose
# pending-eviction macro stands beside the buffer (PET_BESIDE_BUFFER).
set pair_names {A B C D}
if {$level eq "sf_bank"} {
  set dir_count [setting DIR_MACRO_COUNT]
  set directory [by_x [match_macros [setting DIR_MACRO] *]]
  set dlb [by_x [match_macros * [setting DLB_MACROS]]]
  set pet [match_macros * [setting PET_MACRO]]
  set pet_beside [expr {[info exists ::env(PET_BESIDE_BUFFER)] && $::env(PET_BESIDE_BUFFER) eq "1"}]
  set groups_ok [expr {$dir_count ne "" && [llength $directory] == $dir_count && $dir_count % 2 == 0 &&
                       [llength $directory] <= 8 && [llength $dlb] == 4 && [llength $pet] == 1}]
  judge $groups_ok "macro groups" \
    [format "%d directory (%s wanted), %d dirty-line buffer, %d pending-eviction" \
       [llength $directory] $dir_count [llength $dlb] [llength $pet]]
  if {$groups_ok} {
    for {set pair 0} {2 * $pair < $dir_count} {incr pair} {
      set name [lindex $pair_names $pair]
      channel "directory channel $name" [gap_x {*}[lrange $directory [expr {2 * $pair}] [expr {2 * $pair + 1}]]] \
        [setting DIR_CHANNEL]
      if {2 * $pair + 2 < $dir_count} {
        channel [string trimright "directory pair gap [expr {$dir_count > 4 ? $name : ""}]"] [gap_x [lindex $directory [expr {2 * $pair + 1}]] \
          [lindex $directory [expr {2 * $pair + 2}]]] [setting DIR_PAIR_GAP]
      }
    }
    channel "buffer channel A" [gap_x {*}[lrange $dlb 0 1]] [setting DLB_CHANNEL]
    channel "buffer channel B" [gap_x {*}[lrange $dlb 2 3]] [setting DLB_CHANNEL]
    channel "buffer pair gap" [gap_x {*}[lrange $dlb 1 2]] [setting DLB_PAIR_GAP]
    if {$pet_beside} {
      channel "table beside buffer" [gap_x $pet [lindex $dlb 0]] [setting PET_GAP]
      set rise [um [expr {[[$pet getBBox] yMin] - [[[lindex $dlb 0] getBBox] yMin]}]]
      judge [expr {abs($rise) < $snap}] "table in buffer band" \
        [format "%.3f um from the buffer's lower edge" $rise]
    } else {
      channel "table to directory" [gap_x [lindex $directory end] $pet] [setting PET_GAP]
      channel "table over buffer" [gap_y [lindex $dlb 0] $pet] [setting PET_GAP]
    }
  }
} else {
  set banks [match_macros sf_bank *]
  set upper {}
  set lower {}
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach bank $banks {
    if {[[$bank getBBox] yMin] > $middle_y} {
      lappend upper $bank
    } else {
      lappend lower $bank
    }
  }
  set upper [by_x $upper]
  set lower [by_x $lower]
  judge [expr {[llength $upper] == 4 && [llength $lower] == 4}] "bank rows" \
    [format "%d banks above the spine, %d below" [llength $upper] [llength $lower]]
  if {[llength $upper] == 4 && [llength $lower] == 4} {
    set widest 0.0
    set narrowest 1e9
    foreach row [list $upper $lower] {
      for {set i 0} {$i < 3} {incr i} {
        set gap [gap_x [lindex $row $i] [lindex $row [expr {$i + 1}]]]
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
      }
    }
    set wanted [setting BANK_CHANNEL]
    judge [expr {$widest <= $wanted + 1e-3 && $narrowest >= $wanted - $snap - 1e-3}] \
      "bank channels" [format "%.3f to %.3f um, setting %.3f um" $narrowest $widest $wanted]
    set west_column [um [expr {[[[lindex $upper 0] getBBox] xMin] - [$core xMin]}]]
    channel "west column" $west_column [setting FRONT_END_WIDTH]
    set spine [gap_y [lindex $lower 0] [lindex $upper 0]]
    channel "spine" $spine [setting SPINE_HEIGHT]
  }

  # The derivative's region limits the top's height (DIE_HEIGHT_MAX).
  set die_height [um [$die dy]]
  if {[info exists ::env(DIE_HEIGHT_MAX)] && $::env(DIE_HEIGHT_MAX) ne ""} {
    judge [expr {$die_height <= $::env(DIE_HEIGHT_MAX) + 1e-6}] "die height" \
      [format "%.3f um, at most %.3f um" $die_height $::env(DIE_HEIGHT_MAX)]
  } else {
    result NOTE "die height" [format "%.3f um, no region height set" $die_height]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_edge {box} {
  set die $::die
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges bottom }
  if {[$box yMax] == [$die yMax]} { lappend edges top }
  if {[$box xMin] == [$die xMin]} { lappend edges left }
  if {[$box xMax] == [$die xMax]} { lappend edges right }
  return $edges
}

set long_edges [expr {[$die dx] >= [$die dy] ? {bottom top} : {left right}}]
set signal_pins 0
set misplaced {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set rule ""
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  if {$rule eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  lassign $rule pattern edge layers
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[lsearch -exact [pin_edge $box] $edge] < 0} {
        lappend misplaced "$name [box_um $box]"
      }
      if {[lsearch -exact $layers [[$box getTechLayer] getName]] < 0} {
        lappend wrong_layer "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge [expr {[llength $unplaced] == 0 && $signal_pins > 0}] "pins placed" \
  [format "%d of %d signal pins placed%s" [expr {$signal_pins - [llength $unplaced]}] $signal_pins \
     [expr {[llength $unplaced] ? ", first missing: [lindex $unplaced 0]" : ""}]]
set edge_text {}
foreach rule $pin_rules {
  if {[regexp {^scan_(in|out)\\\[} [lindex $rule 0]]} {
    lappend edge_text "bank chains [lindex $rule 1] [join [lindex $rule 2] /]"
  } else {
    lappend edge_text "[lindex $rule 0] [lindex $rule 1] [join [lindex $rule 2] /]"
  }
}
judge [expr {[llength $misplaced] == 0}] "pin edges" \
  [format "%d pins off their edge (%s)%s" [llength $misplaced] [join [lsort -unique $edge_text] ", "] \
     [expr {[llength $misplaced] ? ", first: [lindex $misplaced 0]" : ""}]]
judge [expr {[llength $wrong_layer] == 0}] "pin layers" \
  [format "%d pin shapes off their layers%s" [llength $wrong_layer] \
     [expr {[llength $wrong_layer] ? ", first: [lindex $wrong_layer 0]" : ""}]]
if {$level eq "sf_bank"} {
  judge [expr {"bottom" in $long_edges}] "spine edge" \
    [format "pin edge is %.3f um of a %.3f x %.3f um die" [um [$die dx]] [um [$die dx]] [um [$die dy]]]
}

# The top's pins sit beside the part of the edge that they serve: the tag
# pipeline pins beside the spine, the clock pin over the channel at the spine
# centre, the mesh and home agent pins over the centre, and each bank's scan
# pins beside that bank.
if {$level eq "sf_top" && [llength $upper] == 4 && [llength $lower] == 4} {
  set reach [expr {round([setting CENTRE_PIN_REACH] * $dbu)}]
  set spine_y0 [[[lindex $lower 0] getBBox] yMax]
  set spine_y1 [[[lindex $upper 0] getBBox] yMin]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set regions [list \
    tp_*   y [expr {$spine_y0 - $reach / 2}] [expr {$spine_y1 + $reach / 2}] \
    clk    x [[[lindex $upper 1] getBBox] xMax] [[[lindex $upper 2] getBBox] xMin] \
    mesh_* x [expr {$centre_x - $reach}] [expr {$centre_x + $reach}] \
    ha_*   x [expr {$centre_x - $reach}] [expr {$centre_x + $reach}]]

  # Each bank's scan pins within 20 um of the bank's middle
  set scan_reach [expr {round(20.0 * $dbu)}]
  foreach bank [concat $upper $lower] {
    regexp {([0-9]+)$} [$bank getName] -> index
    set box [$bank getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
      foreach port {scan_in scan_out} {
        lappend regions "$port\\\[$chain\\\]" x [expr {$middle - $scan_reach}] [expr {$middle + $scan_reach}]
      }
    }
  }
  set outside {}
  set counted 0
  foreach bterm [$block getBTerms] {
    foreach {pattern axis low high} $regions {
      if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} {
        continue
      }
      incr counted
      set box [$bterm getBBox]
      set position [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      if {$position < $low || $position > $high} {
        lappend outside "[$bterm getName] at [format %.3f [um $position]] um"
      }
    }
  }
  judge [expr {[llength $outside] == 0 && $counted > 0}] "pin regions" \
    [format "%d of %d tag, clock, mesh, home and bank scan pins outside their region%s" [llength $outside] $counted \
       [expr {[llength $outside] ? ", first: [lindex $outside 0]" : ""}]]
}

# The bank's scan pins close the east end of its pin edge, the end that faces
# the spine centre in every placement.
if {$level eq "sf_bank"} {
  set scan_x 1e12
  set other_x 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set box [$bterm getBBox]
    if {[string match scan_* [$bterm getName]]} {
      set scan_x [expr {min($scan_x, [$box xMin])}]
    } else {
      set other_x [expr {max($other_x, [$box xMax])}]
    }
  }
  judge [expr {$scan_x > $other_x}] "scan pins east" \
    [format "scan pins from %.3f um, other pins end at %.3f um" [um $scan_x] [um $other_x]]
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# The side of a macro that holds its signal pins, from their placed shapes
proc pin_side {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set box [$inst getBBox]
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin])}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin])}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc facing {item left right} {
  set sides [list [pin_side $left] [pin_side $right]]
  judge [expr {$sides eq {east west}}] $item \
    [format "%s %s pins %s, %s %s pins %s" [$left getName] [$left getOrient] [lindex $sides 0] \
       [$right getName] [$right getOrient] [lindex $sides 1]]
}

if {$level eq "sf_bank"} {
  if {$groups_ok} {
    for {set pair 0} {2 * $pair < $dir_count} {incr pair} {
      facing "directory pair [lindex $pair_names $pair]" \
        {*}[lrange $directory [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    }
    facing "buffer pair A" {*}[lrange $dlb 0 1]
    facing "buffer pair B" {*}[lrange $dlb 2 3]
    set side [pin_side $pet]
    judge [expr {$side eq "west"}] "table pins" \
      "[$pet getName] [$pet getOrient] pins $side, towards the [expr {$pet_beside ? "lookup logic" : "directory"}]"
  }
} elseif {[llength $upper] == 4 && [llength $lower] == 4} {
  # Every bank's pin edge faces the spine, and its scan end, which is also
  # its data end, faces the spine centre.
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set wrong {}
  set orients {}
  foreach bank [concat $upper $lower] {
    set wanted [expr {[lsearch -exact $upper $bank] >= 0 ? "south" : "north"}]
    set side [pin_side $bank]
    set box [$bank getBBox]
    set scan [$bank findITerm "scan_en"]
    set scan_box [$scan getBBox]
    set bank_centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set scan_centre [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0}]
    set inward [expr {($scan_centre - $bank_centre) * ($centre_x - $bank_centre) > 0}]
    lappend orients "[$bank getName] [$bank getOrient]"
    if {$side ne $wanted || !$inward} {
      lappend wrong "[$bank getName] [$bank getOrient] pins $side, scan end [expr {$inward ? "inward" : "outward"}]"
    }
  }
  judge [expr {[llength $wrong] == 0}] "bank orientation" \
    [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "pins face the spine, data ends the centre ([join $orients {, }])"}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set max_setting [setting MAX_ROUTING_LAYER]
judge [expr {$max_setting eq $top_routing_layer}] "routing layer setting" \
  "MAX_ROUTING_LAYER $max_setting, target $top_routing_layer"
set min_setting [setting MIN_ROUTING_LAYER]
judge [expr {[layer_number $min_setting] >= 1 && [layer_number $min_setting] <= [layer_number $max_setting]}] \
  "lowest routing layer" "MIN_ROUTING_LAYER $min_setting"

# Wiring layers are read from the DEF text, net by net, in NETS and
# SPECIALNETS.
set limit [layer_number $top_routing_layer]
set supply_limit [layer_number $top_supply_layer]
set high_signal {}
set high_supply {}
set wired [dict create]
set section ""
set net_name ""
set file [open $def_file r]
while {[gets $file line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
    continue
  }
  if {[string match "END *" $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
    set routing_level [layer_number $layer_name]
    if {$section eq "NETS"} {
      dict set wired $net_name 1
      if {$routing_level > $limit} {
        lappend high_signal "$net_name on $layer_name"
      }
    } elseif {$routing_level > $supply_limit} {
      lappend high_supply "$net_name on $layer_name"
    }
  }
}
close $file
set wired_nets [dict size $wired]
if {$wired_nets == 0} {
  result NOTE "signal wiring" "none in [file tail $def_file], layers checked on pins and supply only"
} else {
  judge [expr {[llength $high_signal] == 0}] "signal wiring" \
    [format "%d nets wired, %d above %s%s" $wired_nets [llength $high_signal] $top_routing_layer \
       [expr {[llength $high_signal] ? ", first: [lindex $high_signal 0]" : ""}]]
}
judge [expr {[llength $high_supply] == 0}] "supply layers" \
  [format "%d supply nets above %s%s" [llength [lsort -unique $high_supply]] $top_supply_layer \
     [expr {[llength $high_supply] ? ", first: [lindex $high_supply 0]" : ""}]]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_enable [setting SCAN_ENABLE]
set scan_enable_term [$block findBTerm $scan_enable]
set enabled {}
if {$scan_enable_term ne "NULL" && [$scan_enable_term getNet] ne "NULL"} {
  foreach load [loads_through_repeaters [$scan_enable_term getNet]] {
    lassign $load kind iterm inversions
    if {$kind eq "pin" && $inversions % 2 == 0} {
      dict set enabled $iterm 1
    }
  }
}
set enable_pins 0
set missed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master] || [string match ICG* [$master getName]] ||
      ([$master isBlock] && [$inst findITerm $scan_enable] ne "NULL")} {
    set pin [expr {[$master isBlock] ? [$inst findITerm $scan_enable] : [$inst findITerm SE]}]
    incr enable_pins
    if {![dict exists $enabled $pin]} {
      lappend missed [$inst getName]
    }
  }
}
judge [expr {$enable_pins > 0 && [llength $missed] == 0}] "scan enable" \
  [format "%d of %d enable pins reached from %s%s" [expr {$enable_pins - [llength $missed]}] \
     $enable_pins $scan_enable [expr {[llength $missed] ? ", first missed: [lindex $missed 0]" : ""}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in port, flop by flop through SI and
# QN, until its scan_out port. Repeaters on the way are passed through.
set chains [setting SCAN_CHAINS]
judge [expr {[llength $chains] == $chain_count}] "chain count" \
  "[llength $chains] chains in SCAN_CHAINS, target $chain_count"

set on_chain [dict create]
set lengths_by_clock [dict create]
set chain_faults {}
foreach chain $chains {
  lassign [split $chain :] clock scan_in scan_out
  set in_term [$block findBTerm $scan_in]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_faults "$scan_in is not connected"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set clocks {}
  set ended ""
  while {$ended eq ""} {
    set next {}
    set out_ports {}
    foreach load [loads_through_repeaters $net] {
      lassign $load kind target inversions
      if {$kind eq "port"} {
        if {[string match scan_out* $target]} {
          lappend out_ports $target
        }
      } elseif {[$target getMTerm] ne "NULL" && [[$target getMTerm] getName] eq "SI" &&
                [is_scan_flop [[$target getInst] getMaster]]} {
        lappend next [$target getInst]
      }
    }
    if {[llength $next] + [llength $out_ports] == 0} {
      set ended "stops after $length flops, with no scan input or scan_out behind"
      break
    }
    if {[llength $next] + [llength $out_ports] > 1} {
      set ended "branches after $length flops, to [llength $next] scan inputs and ports {$out_ports}"
      break
    }
    if {[llength $out_ports] == 1} {
      set ended [expr {[lindex $out_ports 0] eq $scan_out ? "ok" : "ends at [lindex $out_ports 0]"}]
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      set ended "meets [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $scan_in
    incr length
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ended "stops at [$flop getName], whose QN is open"
    }
  }
  set domains [dict keys $clocks]
  if {$ended ne "ok"} {
    lappend chain_faults "$scan_in $ended"
  } elseif {$domains ne [list $clock]} {
    lappend chain_faults "$scan_in clocked by [join $domains {, }], not $clock alone"
  }
  dict lappend lengths_by_clock $clock $length
  puts [format "      chain %-14s %-14s %-8s %5d flops  %s" $scan_in $scan_out $clock $length \
          [expr {$ended eq "ok" ? "" : $ended}]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}
judge [expr {[llength $chain_faults] == 0}] "chain paths" \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "every chain runs from its scan_in to its scan_out in one clock domain"}]
judge [expr {[dict size $on_chain] == $scan_flops && $scan_flops > 0}] "flops on chains" \
  [format "%d of %d scan flops" [dict size $on_chain] $scan_flops]

# Chains of one clock domain are cut to equal counts, and the shift time
# follows the longest. They may differ by 1% of their mean, or by two flops
# in short chains. Chains of different domains are not compared.
set balance_faults {}
set balance_text {}
dict for {clock lengths} $lengths_by_clock {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set allowed [expr {max(2, int(0.01 * $mean))}]
  lappend balance_text "$clock [join $lengths /] (spread $spread, allowed $allowed)"
  if {$spread > $allowed} {
    lappend balance_faults $clock
  }
}
judge [expr {[llength $balance_faults] == 0 && [dict size $lengths_by_clock] > 0}] "chain balance" \
  [join $balance_text "; "]

# The top passes chains 4b to 4b+3 through bank b.
if {$level eq "sf_top"} {
  set bank_faults {}
  set bank_ports 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
      continue
    }
    if {$index >= 32} {
      continue
    }
    incr bank_ports
    set bank [$block findInst "u_bank[expr {$index / 4}]"]
    set pin_name "scan_$direction\[[expr {$index % 4}]\]"
    if {$bank eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend bank_faults "[$bterm getName] open"
      continue
    }
    set pin [$bank findITerm $pin_name]
    if {$direction eq "in"} {
      set reached 0
      foreach load [loads_through_repeaters [$bterm getNet]] {
        if {[lindex $load 0] eq "pin" && [lindex $load 1] eq $pin} {
          set reached 1
        }
      }
    } else {
      set reached [expr {$pin ne "NULL" && [$pin getNet] ne "NULL" &&
                         [lsearch -exact [lmap load [loads_through_repeaters [$pin getNet]] {lindex $load 1}] \
                            [$bterm getName]] >= 0}]
    }
    if {!$reached} {
      lappend bank_faults "[$bterm getName] does not reach [$bank getName]/$pin_name"
    }
  }
  judge [expr {$bank_ports == 64 && [llength $bank_faults] == 0}] "bank chain ports" \
    [format "%d of 64 ports reach their bank pin%s" [expr {$bank_ports - [llength $bank_faults]}] \
       [expr {[llength $bank_faults] ? ", first: [lindex $bank_faults 0]" : ""}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "FAIL  floorplan $level: $failures items failed"
  exit 1
}
puts "PASS  floorplan $level"
exit 0
