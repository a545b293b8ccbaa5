# ============================================================================
# area.tcl : hold buffers, SLVT share and routed utilization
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

# Limits from the specification
set hold_limit_pct 10.0
set slvt_limit_pct 35.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set level $::env(DESIGN_NAME)
set def_file $::env(CHECK_DEF)
if {![file exists $def_file]} {
  result FAIL input "$def_file is missing"
  puts "FAIL  area $level: no layout to measure"
  exit 1
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# Instances of the layout before hold repair
set before [dict create]
set before_file $::env(CHECK_BEFORE_DEF)
if {![file exists $before_file]} {
  result FAIL input "$before_file, the layout before hold repair, is missing"
  puts "FAIL  area $level: no layout to compare with"
  exit 1
}
set file [open $before_file r]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set before $name 1
  }
}
close $file
puts "Measuring $level in $def_file against $before_file"

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
# Taps count towards the utilization only, and fill and decap cells towards
# neither figure. Hold buffers are the instances that the layout before hold
# repair does not have and that are either named hold<n> or are delay cells
# (HB*). Setup repair names a few buffers of its own hold<n> before hold
# repair, and hold repair turns some port buffers into delay cells, so both
# rules are needed.
set cells 0
set cell_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set hold_masters [dict create]
set other_delay_cells 0
set macro_area 0.0
set tap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {![dict exists $before [$inst getName]]} {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters $name
    } elseif {[string match HB* $name]} {
      incr hold
      incr other_delay_cells
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters $name
    }
  }
}

if {$cells == 0} {
  result FAIL cells "no standard cells in $def_file"
  puts "FAIL  area $level"
  exit 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$hold_pct < $hold_limit_pct}] "hold buffer area" \
  [format "%.1f um2 of %.1f um2 cell area (%.2f%%, limit under %.0f%%), %d buffers" \
     $hold_area $cell_area $hold_pct $hold_limit_pct $hold]
if {[dict size $hold_masters] > 0} {
  set masters {}
  dict for {name count} $hold_masters {
    lappend masters "$name $count"
  }
  result NOTE "hold buffer cells" [join $masters ", "]
}
if {$other_delay_cells > 0} {
  result NOTE "delay cells by name" "$other_delay_cells of them are delay cells under other names (port buffers)"
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_pct <= $slvt_limit_pct}] "SLVT share" \
  [format "%d of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
if {$wired == 0} {
  result FAIL "routed utilization" [format "%.1f%% in %s, which holds no routed net" \
                                      $utilization [file tail $def_file]]
} else {
  result NOTE "routed utilization" [format "%.1f%% of %.1f um2 core (cells %.1f, macros %.1f, taps %.1f um2, fill %.1f um2 left out), %d nets routed" \
                                      $utilization $core_area $cell_area $macro_area $tap_area $fill_area $wired]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "FAIL  area $level: $failures items failed"
  exit 1
}
puts "PASS  area $level"
exit 0
