# ============================================================================
# eco.tcl : repair on extracted parasitics and incremental routing
# ============================================================================

set ::env(OPEN_STAGE) 8_route
set ::env(OPEN_CLOCK_TREE_BUILT) 1
set ::scan_enable_free $::env(SCAN_ENABLE_FREE)
# The repair holds each bank input within its maximum budget (flow/corners.tcl)
set ::setup_budget_view 1
source flow/corners.tcl
source flow/channels.tcl

# Connection lists of every signal net, and master and place of every
# instance, so that the nets an edit touched can be found afterwards.
proc net_signatures {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

proc read_file {name} {
  set file [open $name r]
  set text [read $file]
  close $file
  return $text
}

# ----------------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------------
# The input paths keep the hold margin of the clock tree stage, read as a
# negative minimum input delay, through every round.
if {$::env(PORT_HOLD_MARGIN) > 0} {
  set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
  read_sdc $::env(SDC_FILE)
}
set_propagated_clock [all_clocks]
source flow/extract_routed.tcl
source flow/clock_arrival.tcl
source flow/root_delay.tcl

# ----------------------------------------------------------------------------
# Root delay on extracted parasitics
# ----------------------------------------------------------------------------
# The neighbours' budgets count from port registers at TARGET ps at SS, and
# the tree stage adds whole delay cells at the clock pins towards that on
# placement estimates. Those read each branch of the top's upper tree
# differently long: on T34 the port registers lay at 435.5 to 459.3 ps at
# the tree stage and at 418.7 to 451.3 ps routed, so eleven fell below
# 420 ps. With CLOCK_ROOT_TRIM = TARGET CELL, the first round measures the
# port registers on the extracted wires and puts one more CELL at the pin of
# every clock of CLOCK_PORTS, all clocks alike so that the crossings between
# them keep their timing, while the midpoint of the earliest and the latest
# port register lies more than half a step below TARGET. The step starts at
# ROOT_TRIM_STEP ps and is then read from each added cell. The rows beside
# the clock drivers hold decap (DECAP_CLOCK_REACH), so cells that match
# ROOT_TRIM_ROOM give up the site that a trim cell takes.
proc port_register_midpoint {pins} {
  lassign [clock_arrival_span $pins] early early_pin late late_pin
  puts [format "Port registers: %d, %.1f ps at %s to %.1f ps at %s" \
    [llength $pins] $early $early_pin $late $late_pin]
  return [expr {($early + $late) / 2.0}]
}

# With ROOT_TRIM_EACH at 1 each clock is trimmed on its own port registers.
# On G-T7 the 1 GHz top's axi_clk port registers lay 40 to 50 ps before
# those of clk, and one cell at both pins left 311 clk port registers late.
# The paths between the clocks are repaired again in the same round.
proc trim_groups {pins} {
  if {![info exists ::env(ROOT_TRIM_EACH)] || $::env(ROOT_TRIM_EACH) != 1} {
    return [list $::env(CLOCK_PORTS) $pins]
  }
  set groups {}
  foreach port $::env(CLOCK_PORTS) {
    set own {}
    foreach pin $pins {
      if {[get_full_name [get_property [get_pins $pin] clocks]] eq $port} {
        lappend own $pin
      }
    }
    lappend groups $port $own
  }
  return $groups
}

proc root_trim_due {pins} {
  if {![llength $::env(CLOCK_ROOT_TRIM)]} {
    return 0
  }
  lassign $::env(CLOCK_ROOT_TRIM) target cell
  set sized [expr {[info exists ::env(ROOT_TRIM_SIZES)] && [llength $::env(ROOT_TRIM_SIZES)]}]
  foreach {ports own} [trim_groups $pins] {
    if {![llength $own]} {
      continue
    }
    set gap [expr {$target - [port_register_midpoint $own]}]
    if {$gap > $::env(ROOT_TRIM_STEP) / 2.0 || ($sized && abs($gap) > $::env(ROOT_TRIM_TOLERANCE))} {
      return 1
    }
  }
  return 0
}

proc trim_root_delay {pins} {
  lassign $::env(CLOCK_ROOT_TRIM) target cell
  set added 0
  foreach {ports own} [trim_groups $pins] {
    if {![llength $own]} {
      continue
    }
    set step $::env(ROOT_TRIM_STEP)
    set middle [port_register_midpoint $own]
    set count 0
    while {$target - $middle > $step / 2.0} {
      if {$count >= 4} {
        error "root trim: $count cells leave the port registers' midpoint at $middle ps"
      }
      foreach port $ports {
        add_root_delay $port $cell $added clock_trim 0 $::env(ROOT_TRIM_ROOM)
      }
      incr added
      incr count
      set previous $middle
      set middle [port_register_midpoint $own]
      set step [expr {max(1.0, $middle - $previous)}]
    }
    puts [format "Root trim: %d cells at %s, port registers' midpoint %.1f ps, target %.1f ps" \
      $count [join $ports " and "] $middle $target]
    size_root_cells $ports $own $target
  }
}

# With ROOT_TRIM_SIZES set, each delay and trim cell at the clock pins is
# then swapped in place, one at a time, for the size of that list that
# brings the port registers' midpoint nearest the target. The cells keep
# their fixed places, so a wider size must have room beside its cell. A
# whole cell moves the midpoint by 18 ps or more, and on W-T4 clk's port
# registers spanned 46.7 ps, so it had to lie within 6.6 ps of 450 ps.
proc size_root_cells {ports pins target} {
  if {![info exists ::env(ROOT_TRIM_SIZES)] || ![llength $::env(ROOT_TRIM_SIZES)]} {
    return
  }
  foreach port $ports {
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![string match clock_delay_${port}_* $name] && ![string match clock_trim_${port}_* $name]} {
        continue
      }
      set best [[$inst getMaster] getName]
      set best_offset [expr {abs([port_register_midpoint $pins] - $target)}]
      foreach cell $::env(ROOT_TRIM_SIZES) {
        replace_cell [get_cells $name] $cell
        set offset [expr {abs([port_register_midpoint $pins] - $target)}]
        if {$offset < $best_offset - 0.05} {
          set best $cell
          set best_offset $offset
        }
      }
      replace_cell [get_cells $name] $best
      puts [format "Root sizing: %s is %s, port registers' midpoint %.1f ps from %.1f ps" \
        $name $best $best_offset $target]
    }
  }
}

set trim_pins {}
if {[llength $::env(CLOCK_ROOT_TRIM)]} {
  set trim_pins [port_register_clock_pins]
}

# Hold cells that the clock tree stage put on input paths, on estimates,
# can outlast their need and leave the path short of ECO_PORT_SETUP_GOAL.
# Each delay cell on such a path is swapped for the fastest of
# ECO_PORT_RECOVERY_CELLS that keeps the hold slack of its loads at
# ECO_PORT_RECOVERY_HOLD or more.
proc port_inputs {} {
  set clock_ports [get_ports $::env(CLOCK_PORTS)]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend inputs $port
    }
  }
  return $inputs
}

proc worst_port_setup {} {
  foreach path_end [find_timing_paths -from [port_inputs] -path_delay max -group_path_count 1 -sort_by_slack] {
    return [sta::time_sta_ui [$path_end slack]]
  }
  return 1e9
}

proc load_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      foreach path_end [find_timing_paths -through $load -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
      }
    }
  }
  return $worst
}

# With ECO_PORT_RECOVERY_BUFFERS at 1, the buffers that hold repair placed
# on such a path (named hold*) are swapped too, because the repair pads
# with buffers as well as with delay cells.
proc port_recovery_candidate {inst} {
  set master [get_property $inst ref_name]
  if {$master in $::env(HOLD_BUFFER_CELLS)} {
    return 1
  }
  return [expr {[info exists ::env(ECO_PORT_RECOVERY_BUFFERS)] && $::env(ECO_PORT_RECOVERY_BUFFERS) == 1 &&
                [string match hold* [get_full_name $inst]] && [string match BUF* $master]}]
}

proc recover_port_setup {} {
  set goal $::env(ECO_PORT_SETUP_GOAL)
  set swapped 0
  set seen {}
  foreach path_end [find_timing_paths -from [port_inputs] -path_delay max -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $goal] {
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {$name in $seen || ![port_recovery_candidate $inst]} {
        continue
      }
      lappend seen $name
      set original [get_property $inst ref_name]
      foreach cell $::env(ECO_PORT_RECOVERY_CELLS) {
        replace_cell $inst $cell
        if {[load_hold_slack $inst] >= $::env(ECO_PORT_RECOVERY_HOLD)} {
          break
        }
        replace_cell $inst $original
      }
      if {[get_property $inst ref_name] ne $original} {
        incr swapped
      }
    }
  }
  return $swapped
}

# With ECO_SLEW_SIZING at 1, the driver of every pin over its slew limit,
# scan enable included, is swapped for the next stronger cell of its family
# and Vt, up to three steps. The top's ECO adds no repeaters (see
# ECO_REPAIR_DESIGN), and on W-T1 the wider top routed 26 pins over the
# 320 ps limit: a port driver of ha_wb_hdr and one branch of the scan
# enable tree at the home agent's registers.
proc slew_violators {} {
  set scratch $::env(RESULTS_DIR)/9_eco_slew.txt
  report_check_types -max_slew -violators > $scratch
  set file [open $scratch r]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  file delete $scratch
  return [lsort -unique $pins]
}

proc stronger_cell {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)f?_(ASAP7_75t_[A-Z]+)$} $master -> family drive suffix]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${family}x*_$suffix] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)f?_$suffix\$" $name -> other] || $other <= $drive} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc size_slew_drivers {} {
  if {![info exists ::env(ECO_SLEW_SIZING)] || $::env(ECO_SLEW_SIZING) != 1} {
    return 0
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set swapped 0
  for {set step 0} {$step < 3} {incr step} {
    set drivers {}
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach driver $pin {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set drivers [lsort -unique $drivers]
    if {![llength $drivers]} {
      break
    }
    foreach name $drivers {
      set inst [get_cells $name]
      set cell [stronger_cell [get_property $inst ref_name]]
      if {$cell ne ""} {
        replace_cell $inst $cell
        incr swapped
      }
    }
  }
  if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  }
  return $swapped
}

# A net still over its slew limit after the sizing, whose driver no stronger
# cell replaces (a scan flop above all), is given an ECO_SLEW_BUFFER beside
# the driver that takes over the whole net. On T38 the station's wb_hdr
# flops (SDFHx1) and the scan wires between station flops stayed up to
# 384 ps after sizing.
proc buffer_slew_drivers {} {
  if {![info exists ::env(ECO_SLEW_BUFFER)] || $::env(ECO_SLEW_BUFFER) eq ""} {
    return 0
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set nets {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    if {[[$::block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [get_full_name $net] [get_full_name [get_cells -of_objects $driver]]
  }
  set added 0
  dict for {net inst} $nets {
    set odb_inst [$::block findInst $inst]
    lassign [$odb_inst getLocation] x y
    insert_buffer -net [get_nets $net] -buffer_cell $::env(ECO_SLEW_BUFFER) \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name eco_slew -net_name eco_slew_net
    incr added
  }
  if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  }
  return $added
}

proc slew_due {} {
  if {![info exists ::env(ECO_SLEW_SIZING)] || $::env(ECO_SLEW_SIZING) != 1} {
    return 0
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set due [llength [slew_violators]]
  if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  }
  return $due
}

# Each round reads the open extractor's parasitics of the layout as it is.
# Its SPEF and DEF are scratch files, removed once read.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set scratch $::env(RESULTS_DIR)/9_eco_round$round
  file delete $scratch.def
  extract_routed $scratch.def $scratch.spef
  file delete $scratch.def $scratch.spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set port_setup [worst_port_setup]
  puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, port inputs %.1f ps before repair" \
    $round $setup $hold $port_setup]
  set trim_due [expr {$round == 1 && [root_trim_due $trim_pins]}]
  set slew_pins [slew_due]
  if {!$trim_due && $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) &&
      $port_setup >= $::env(ECO_PORT_SETUP_GOAL) && !$slew_pins} {
    break
  }

  set before [net_signatures]
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental -allow_congestion
  if {$trim_due} {
    trim_root_delay $trim_pins
  }
  if {$port_setup < $::env(ECO_PORT_SETUP_GOAL)} {
    puts "ECO round $round: [recover_port_setup] delay cells on input paths swapped"
  }
  if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design_scan_enable_too
  }
  hold_scan_enable_tree
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves {*}$::env(ECO_SETUP_OPTIONS)
  if {$slew_pins} {
    free_scan_enable_tree
    puts "ECO round $round: $slew_pins pins over their slew limit, [size_slew_drivers] drivers resized"
    puts "ECO round $round: [buffer_slew_drivers] nets buffered at their driver"
    hold_scan_enable_tree
  }
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves {*}$::env(ECO_HOLD_TOOL_ARGS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  free_scan_enable_tree

  # Cells that kept their master and place are locked while the new and
  # resized ones are legalized, so that the reroute stays with the edit.
  # Those within ECO_UNLOCK_RADIUS of an edit stay free to make room, because
  # a fully locked spine sent 1,282 new cells up to 135 um away.
  set radius [micron $::env(ECO_UNLOCK_RADIUS)]
  set edited [dict create]
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] $x $y]} {
      lappend kept $inst
    } elseif {$radius > 0} {
      dict set edited [expr {$x / $radius}],[expr {$y / $radius}] 1
    }
  }
  # Decap cells near an edit are removed rather than moved, since they
  # hold no signal: on T25 the legalizer found no free site beside the
  # first round's hold cells in the spine, moved 2,572 cells up to 339 um
  # and sent a port buffer 267 um away (-270 ps of setup).
  set locked {}
  set decaps 0
  foreach inst $kept {
    lassign [$inst getLocation] x y
    set near 0
    if {$radius > 0} {
      set column [expr {$x / $radius}]
      set row [expr {$y / $radius}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {[dict exists $edited [expr {$column + $dx}],[expr {$row + $dy}]]} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[string match DECAP* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr decaps
    }
  }
  puts "ECO round $round: $decaps decap cells near the edits removed"
  place_outside_channels
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again.
  set after [net_signatures]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "ECO round $round: $touched nets routed again"
  global_route -end_incremental

  # A route that ends with violations is taken up again from its wires.
  for {set pass 0} {$pass < $::env(ECO_ROUTE_PASSES)} {incr pass} {
    detailed_route \
      -output_drc $::env(REPORTS_DIR)/9_eco_drc.rpt \
      -droute_end_iter $::env(DRT_END_ITERATION) \
      -verbose 1
    set violations [regexp -all {violation type} [read_file $::env(REPORTS_DIR)/9_eco_drc.rpt]]
    puts "ECO round $round: $violations routing violations after pass $pass"
    if {$violations == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
check_antennas -report_file $::env(REPORTS_DIR)/9_eco_antenna.rpt
write_db $::env(RESULTS_DIR)/9_eco.odb
write_def $::env(RESULTS_DIR)/9_eco.def

extract_routed $::env(RESULTS_DIR)/9_eco.def $::env(RESULTS_DIR)/9_eco.spef
if {[llength $trim_pins]} {
  port_register_midpoint $trim_pins
}
set ::env(REPORT_STAGE) 9_eco
source flow/stage_report.tcl
