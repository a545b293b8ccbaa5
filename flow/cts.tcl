# ============================================================================
# cts.tcl : clock trees, macro clock taps, setup and hold repair
# ============================================================================

set ::env(OPEN_STAGE) 5_place
set ::env(OPEN_CLOCK_TREE_BUILT) 0
source flow/corners.tcl
source flow/clock_arrival.tcl
source flow/root_delay.tcl

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

# Mid arrival at a pin, slow corner
proc slow_arrival {pin} {
  set arrival [clock_arrival slow [get_pins $pin]]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

# ----------------------------------------------------------------------------
# Channels between hardened blocks
# ----------------------------------------------------------------------------
# The placer pulls the logic of pins that lie over the blocks into the
# nearest channel, whose few horizontal tracks then carry every such wire to
# its pin. Where CHANNEL_CLEAR_WIDTH is set, the cells of the channel rows
# are legalized out into the spine here, and every later legalization keeps
# them out.
source flow/channels.tcl
place_outside_channels

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put every memory on one early branch of its own.
# The memories are taken off the clock nets here and tapped from the built
# tree below, at their own planned arrival. A memory pin behind its own clock
# gate leaves the tree with that gate, which then serves as its tap. Hardened
# blocks stay on the tree, which balances their own registers, as their views
# give them, with the registers around them.
proc clock_gate_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match ICG* [$master getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![dict exists $::env(MACRO_CLOCK_TARGETS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[$net getName] in $::env(CLOCK_PORTS)} {
      lappend macro_clock_pins [list $inst $pin_name [$net getName] ""]
      $iterm disconnect
      continue
    }
    set gate [clock_gate_of $net]
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set clock_net [$gate_clock getNet]
    if {$clock_net ne "NULL" && [$clock_net getName] in $::env(CLOCK_PORTS)} {
      lappend macro_clock_pins [list $inst $pin_name [$clock_net getName] $gate]
      $gate_clock disconnect
    }
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(CTS_GATE_CELLS)]
clock_tree_synthesis {*}$::env(CTS_TOOL_ARGS) \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr $::env(CTS_NDR)
set_dont_use [get_lib_cells $::env(CTS_GATE_CELLS)]

# ----------------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------------
# The tree builder puts a root buffer at the middle of its sinks, so a
# clock pin far from them drives the whole trunk wire itself. The root
# buffer of each clock that CLOCK_ROOT_AT_PIN names is moved to the free
# site nearest its pin and fixed there (flow/root_delay.tcl).
foreach port $::env(CLOCK_ROOT_AT_PIN) {
  set net [$block findNet $port]
  set bterm [$block findBTerm $port]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    continue
  }
  set roots [$net getITerms]
  if {[llength $roots] != 1} {
    puts "Clock $port: [llength $roots] loads on its port net, root left in place"
    continue
  }
  set root [[lindex $roots 0] getInst]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set found [free_site_near [$root getMaster] $pin_x $pin_y]
  if {$found eq ""} {
    error "no free site for the root buffer of $port"
  }
  lassign $found distance x y orient
  $root setOrient $orient
  $root setLocation $x $y
  $root setPlacementStatus FIRM
  puts [format "Clock %s: root buffer %s at %.3f %.3f um, %.1f um from its pin" \
    $port [$root getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$distance / double($dbu)}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion delay at the root
# ----------------------------------------------------------------------------
# The neighbours' port budgets assume that the registers of a clock settle
# at a set time after its pin. A tree that arrives earlier gets buffers
# between its pin and its root buffer, beside the root, until the mean
# arrival of its flops at SS comes within half a buffer of that time.
proc mean_flop_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival slow $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# A clock that needs much padding takes long delay cells first, each only
# while the gap exceeds its own step, and the last cell of its list for the
# rest, so that few cells fill the gap. The cells of a clock are written
# coarse/fine in CLOCK_ROOT_DELAY.
foreach {port target cells} $::env(CLOCK_ROOT_DELAY) {
  set cells [split $cells /]
  set added 0
  set mean [mean_flop_arrival $port]
  set used {}
  foreach cell $cells {
    set last [expr {$cell eq [lindex $cells end]}]
    set step [expr {$last ? 20.0 : 60.0}]
    while {$target - $mean > ($last ? $step / 2 : $step)} {
      if {$added >= 16} {
        error "clock $port: $added delay cells leave its flops at $mean ps"
      }
      add_root_delay $port $cell $added
      incr added
      lappend used $cell
      set previous $mean
      set mean [mean_flop_arrival $port]
      set step [expr {max(1.0, $mean - $previous)}]
    }
  }
  puts [format "Clock %s: flops at %.1f ps mean, target %.1f ps, %d delay cells (%s)" \
    $port $mean $target $added [join $used " "]]
}

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own next to the pin, driven from
# a tree net that has a buffer or gate load close by, so that the tap adds
# little wire to the tree. The candidates whose load arrival suits the
# target are timed in turn, and the pin buffers are sized last.
proc place_at {inst x y} {
  $inst setLocation $x [expr {$y - $y % [micron 0.27]}]
  $inst setPlacementStatus PLACED
}

proc tree_branch_points {port} {
  set points {}
  set nets [list [$::block findNet $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      lappend points [list [$net getName] [slow_arrival $pin] $x $y $pin]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $points
}

set branch_points [dict create]
foreach port $::env(CLOCK_PORTS) {
  if {[$block findNet $port] ne "NULL"} {
    dict set branch_points $port [tree_branch_points $port]
  }
}

# A far pin may take a feed buffer at the branch point, which keeps the long
# wire off the tree net. A trial that delays the tree itself is charged for
# it, since every register behind that net moves with it.
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc connect_input {inst net} {
  set input [clock_input $inst]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  if {$net ne "NULL"} {
    $input connect $net
  }
}

set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(MACRO_FEED_BUFFER)]
# The top aligns a bank by its registers, so the memory pins aim at a lead
# before the registers as built rather than at a time after the port. A
# fixed time let the lead grow with the register tree (clocking document,
# section on the bank's memory clocks).
set flop_means [dict create]
set macro_taps {}
foreach entry $macro_clock_pins {
  lassign $entry inst pin_name port gate
  set index [llength $macro_taps]
  set target [dict get $::env(MACRO_CLOCK_TARGETS) [[$inst getMaster] getName]]
  if {$::env(MACRO_CLOCK_LEAD) ne ""} {
    if {![dict exists $flop_means $port]} {
      dict set flop_means $port [mean_flop_arrival $port]
      puts [format "Clock %s: registers at %.1f ps mean, memory pins aimed %s ps earlier" \
        $port [dict get $flop_means $port] $::env(MACRO_CLOCK_LEAD)]
    }
    set target [expr {[dict get $flop_means $port] - $::env(MACRO_CLOCK_LEAD)}]
  }
  set macro_pin [$inst findITerm $pin_name]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  if {$gate eq ""} {
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $tap_master macro_clock_buffer_$index]
    [$buffer findITerm Y] connect $net
    $macro_pin connect $net
    set tap_delay $::env(MACRO_TAP_DELAY)
  } else {
    set buffer $gate
    [$macro_pin getNet] setSigType CLOCK
    set tap_delay $::env(MACRO_GATE_DELAY)
  }
  place_at $buffer $pin_x $pin_y
  set feed_net [odb::dbNet_create $block macro_clock_feed_$index]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block $feed_master macro_clock_feed_buffer_$index]
  [$feed findITerm Y] connect $feed_net
  lappend macro_taps [list $buffer $inst $pin_name $target]

  set candidates {}
  foreach point [dict get $branch_points $port] {
    lassign $point net_name arrival x y load
    if {$net_name eq $port} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set excess [expr {max(0.0, $distance - $::env(MACRO_TAP_REACH))}]
    set direct [expr {$arrival + $tap_delay}]
    lappend candidates [list [expr {abs($direct - $target) + 2.0 * $excess}] $net_name 1 $x $y $load]
    set fed [expr {$arrival + $tap_delay + $::env(MACRO_TAP_DELAY) + $::env(MACRO_FEED_WIRE_DELAY) * $distance}]
    lappend candidates [list [expr {abs($fed - $target)}] $net_name 2 $x $y $load]
  }
  set tried {}
  set best {}
  set best_error 1e9
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost net_name stages x y load
    if {[list $net_name $stages] in $tried} {
      continue
    }
    lappend tried [list $net_name $stages]
    connect_input $feed NULL
    connect_input $buffer NULL
    estimate_parasitics -placement
    set before [slow_arrival $load]
    if {$stages == 1} {
      connect_input $feed NULL
      connect_input $buffer [$block findNet $net_name]
    } else {
      place_at $feed $x $y
      connect_input $feed [$block findNet $net_name]
      connect_input $buffer $feed_net
    }
    estimate_parasitics -placement
    set seen [slow_arrival [$inst getName]/$pin_name]
    set drift [expr {[slow_arrival $load] - $before}]
    set error [expr {abs($seen - $target) + $::env(MACRO_TAP_DRIFT_WEIGHT) * abs($drift)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net_name $stages $x $y]
    }
    if {[llength $tried] >= $::env(MACRO_TAP_TRIALS)} {
      break
    }
  }
  lassign $best net_name stages x y
  if {$stages == 1} {
    connect_input $feed NULL
    connect_input $buffer [$block findNet $net_name]
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
  } else {
    place_at $feed $x $y
    connect_input $feed [$block findNet $net_name]
    connect_input $buffer $feed_net
  }
}

# Buffers and gates are sized apart, each from its own list of masters.
proc size_taps {taps sizes} {
  set best [dict create]
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    foreach tap $taps {
      [lindex $tap 0] swapMaster $master
    }
    estimate_parasitics -placement
    foreach tap $taps {
      lassign $tap buffer inst pin_name target
      set arrival [slow_arrival [$inst getName]/$pin_name]
      set error [expr {abs($arrival - $target)}]
      if {![dict exists $best [$buffer getName]] || $error < [lindex [dict get $best [$buffer getName]] 0]} {
        dict set best [$buffer getName] [list $error $size $arrival]
      }
    }
  }
  foreach tap $taps {
    lassign $tap buffer inst pin_name target
    lassign [dict get $best [$buffer getName]] error size arrival
    $buffer swapMaster [[ord::get_db] findMaster $size]
    puts [format "Macro clock tap %s/%s: %s on %s, target %.1f ps, %.1f ps at placement" \
      [$inst getName] $pin_name $size [[[clock_input $buffer] getNet] getName] $target $arrival]
  }
}

set buffer_taps {}
set gate_taps {}
foreach tap $macro_taps {
  if {[string match ICG* [[[lindex $tap 0] getMaster] getName]]} {
    lappend gate_taps $tap
  } else {
    lappend buffer_taps $tap
  }
}
if {[llength $buffer_taps]} {
  size_taps $buffer_taps $::env(MACRO_CLOCK_BUFFER_SIZES)
}
if {[llength $gate_taps]} {
  size_taps $gate_taps $::env(MACRO_CLOCK_GATE_SIZES)
}
place_outside_channels
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Reading the constraints again with the tree built moves the port budgets
# onto a register at the mean arrival. Where SCAN_ENABLE_FREE is set, the
# scan enable is timed as an input, so that its paths get hold repair in
# this single-mode pass.
set ::clock_tree_built 1
set ::scan_enable_free $::env(SCAN_ENABLE_FREE)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_arrivals $::env(REPORTS_DIR)/6_cts_clock_built.txt

# ----------------------------------------------------------------------------
# Port buffers, setup and hold repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# A port over a hardened block has no row beside it, so its buffer would be
# legalized into the nearest channel, and the wires of every such port
# would crowd into it. A port buffer whose logic lies farther than
# PORT_BUFFER_REACH from its pin goes to that logic instead, and the port
# wire runs over the block. The clock ports keep the root of their tree.
set reach [micron $::env(PORT_BUFFER_REACH)]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $::env(CLOCK_PORTS) || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {![string match BUF* [[$buffer getMaster] getName]] || $pin_name ni {A Y}} {
      continue
    }
    set far_net [[$buffer findITerm [expr {$pin_name eq "A" ? "Y" : "A"}]] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [$far_net getITerms] {
      if {[$other getInst] ne $buffer} {
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set logic_x [expr {$sum_x / $count}]
    set logic_y [expr {$sum_y / $count}]
    if {abs($logic_x - $pin_x) + abs($logic_y - $pin_y) > $reach} {
      $buffer setLocation $logic_x $logic_y
      incr moved
    }
  }
}
puts "Port buffers moved to their logic: $moved"
place_outside_channels
estimate_parasitics -placement

repair_design_scan_enable_too $::env(CTS_SLEW_MARGIN)
hold_scan_enable_tree
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
# Where SCAN_HOLD_MARGIN is set, the scan inputs are repaired apart to that
# smaller margin. A shift path runs between neighbouring flops of one leaf,
# so its estimate holds after routing, while the margin of the other ends
# covers long wires and the trunk.
if {$::env(SCAN_HOLD_MARGIN) ne ""} {
  set scan_masters [get_lib_cells -quiet SDFH*]
  set_disable_timing -from CLK -to SI $scan_masters
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  unset_disable_timing -from CLK -to SI $scan_masters
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# Input paths get PORT_HOLD_MARGIN more, read as a negative minimum input
# delay, and the constraints are then read again as they stand.
if {$::env(PORT_HOLD_MARGIN) > 0} {
  set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  unset ::port_hold_margin
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
free_scan_enable_tree

# Repair may take a port's buffer out or hang logic beside it on the port
# net. Every signal port is given back a buffer of its own here.
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $::env(CLOCK_PORTS) ||
      [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  set first [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
  set net_name [string map [list "\[" "\\\[" "\]" "\\\]"] [$net getName]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $net_name \
    -buffer_name port_buffer_$name -net_name port_net_$name
  incr restored
}
puts "Port buffers restored: $restored"
place_outside_channels
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set ::env(REPORT_STAGE) 6_cts
source flow/stage_report.tcl

write_db $::env(RESULTS_DIR)/6_cts.odb
write_def $::env(RESULTS_DIR)/6_cts.def
write_verilog $::env(RESULTS_DIR)/6_cts.v
