# ============================================================================
# handoff_sdc.tcl : resolved hand-off constraints and their re-timing
# ============================================================================

set step   $::env(HANDOFF_SDC_STEP)
set level  $::env(DESIGN_NAME)
set mode   $::env(HANDOFF_MODE)

proc say {verdict item figure} {
  puts [format "%-4s  %-24s %s" $verdict $item $figure]
}

proc stop {item figure} {
  say FAIL $item $figure
  puts "FAIL  $::check_name"
  exit 1
}

proc require {variable what} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop input "$what is not given ($variable)"
  }
  foreach path $::env($variable) {
    if {![file exists $path]} {
      stop input "$what is missing ($path)"
    }
  }
  return $::env($variable)
}

# Reference pins named in a written SDC, by clock
proc reference_pins {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set found {}
  foreach {-> clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {![dict exists $found $clock] || $pin ni [dict get $found $clock]} {
      dict lappend found $clock $pin
    }
  }
  return $found
}

# Early and late rising clock arrival at a pin
proc pin_arrivals {pin clock scene} {
  if {$scene eq ""} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
  } else {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return ""
  }
  list $early $late
}

# ============================================================================
# Resolution on the final layout
# ============================================================================
if {$step eq "resolve"} {
  set check_name "resolved sdc $level $mode"
  set layout      [require HANDOFF_LAYOUT "final layout"]
  set spef(slow)  [require HANDOFF_SPEF_SLOW "parasitics, slow corner"]
  set spef(fast)  [require HANDOFF_SPEF_FAST "parasitics, fast corner"]
  set source_sdc  [require HANDOFF_SOURCE_SDC "$mode constraints"]
  set output      $::env(HANDOFF_RESOLVED_SDC)
  file delete -force $output

  # ----------------------------------------------------------------------------
  # Layout at both corners
  # ----------------------------------------------------------------------------
  # The macros have a typical view only, which serves both corners.
  define_corners slow fast
  foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_SS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FF)] {
    read_liberty -corner fast $lib
  }
  read_db $layout
  foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
  }

  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set clock_drivers 0
  foreach line [split $text "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      incr clock_drivers
    }
  }
  if {$clock_drivers > 0} {
    stop parasitics "$clock_drivers drivers in the clock network without parasitics"
  }

  # ----------------------------------------------------------------------------
  # Constraints against the built tree
  # ----------------------------------------------------------------------------
  set ::clock_tree_built 1
  read_sdc $source_sdc
  set written $output.written
  write_sdc $written

  # The timer's own header and the library of each driving cell are taken
  # out, so that one file serves every corner's Liberty.
  set channel [open $written r]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $written
  while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set body {}
  set delays 0
  set plain {}
  foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[regexp {^set_(input|output)_delay } $line]} {
      incr delays
      if {![string match "*-reference_pin *" $line]} {
        lappend plain $line
      }
    }
    if {[regexp {^\s*(source|set_clock_latency)\M} $line]} {
      lappend plain $line
    }
    lappend body $line
  }
  if {$delays == 0} {
    stop budgets "no port delay written"
  }
  if {[llength $plain]} {
    stop budgets "[llength $plain] lines without a reference pin, first: [lindex $plain 0]"
  }
  say PASS budgets "$delays port delays, each against a reference pin"

  # ----------------------------------------------------------------------------
  # Reference pins against the mean arrival
  # ----------------------------------------------------------------------------
  set channel [open $output.body w]
  puts -nonewline $channel [join $body "\n"]
  close $channel
  set references [reference_pins $output.body]
  set heading {}
  dict for {clock pins} $references {
    if {[llength $pins] != 1} {
      stop reference "$clock has [llength $pins] reference pins"
    }
    set pin [lindex $pins 0]
    set figures {}
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock $corner]
      set times [pin_arrivals [get_pins $pin] $clock $corner]
      if {$times eq ""} {
        stop reference "no rising $clock arrival at $pin ($corner)"
      }
      set arrival [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
      lappend figures [format "%s %.2f ps, mean %.2f ps, offset %+.2f ps" \
                         $corner $arrival $mean [expr {$arrival - $mean}]]
    }
    say NOTE "reference $clock" "$pin: [join $figures {; }]"
    lappend heading "#   $clock at $pin"
    foreach figure $figures {
      lappend heading "#     $figure"
    }
  }

  # ----------------------------------------------------------------------------
  # Resolved file
  # ----------------------------------------------------------------------------
  set channel [open $output w]
  puts $channel "# $level\_$mode.sdc : $mode mode of $level, resolved from its final layout"
  puts $channel "# Written by checks/handoff_sdc.tcl from $source_sdc, the layout"
  puts $channel "# $layout and the parasitics $spef(slow) (slow)"
  puts $channel "# and $spef(fast) (fast)."
  puts $channel "# Every port budget counts from the clock arrival at its reference pin at"
  puts $channel "# each corner. Those pins and their arrivals against the mean arrival of"
  puts $channel "# the level's registers:"
  puts $channel [join $heading "\n"]
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel [join $body "\n"]
  close $channel
  file delete $output.body
  say PASS written "$output, clocks [join [dict keys $references] {, }]"
  puts "PASS  $check_name"
  exit 0
}

# ============================================================================
# Re-timing on the hand-off netlist and SPEF, one corner
# ============================================================================
if {$step ne "time"} {
  set check_name "handoff sdc $level"
  stop input "HANDOFF_SDC_STEP is '$step', not resolve or time"
}
set corner $::env(HANDOFF_CORNER)
set form   $::env(HANDOFF_SDC_FORM)
set check_name "handoff timing $level $mode $corner $form"
set netlist   [require HANDOFF_NETLIST "hand-off netlist"]
set parasitic [require HANDOFF_SPEF "hand-off SPEF"]
set sdc       [require HANDOFF_SDC "$form $mode constraints"]
set results   $::env(HANDOFF_RESULTS)
file mkdir $results

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
switch $corner {
  slow    { set cell_libs $::env(SS_LIB_FILES) }
  fast    { set cell_libs $::env(FF_LIB_FILES) }
  default { stop input "corner '$corner', not slow or fast" }
}
set block_libs {}
if {[info exists ::env(HANDOFF_BLOCK_LIB)] && $::env(HANDOFF_BLOCK_LIB) ne ""} {
  set block_libs [require HANDOFF_BLOCK_LIB "block view, $corner corner"]
}
foreach lib [concat $cell_libs $::env(MACRO_LIB_FILES) $block_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# Reconvergence credit is turned off in both runs. A budget counts from its
# reference register, and the timer credits back the clock path that this
# register shares with the register at the other end of a port path, so two
# references near the mean can move a port path by about 10 ps.
set ::sta_crpr_enabled 0

# The helper measures the tree while the constraints are read, so the
# parasitics come first. They are read again for the port loads.
read_spef $parasitic
set ::clock_tree_built 1
read_sdc $sdc
read_spef $parasitic

set references {}
if {$form eq "source"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      stop reference "the helper gave no reference pin for $name"
    }
    dict set references $name [get_full_name [lindex $words $at+1]]
  }
} else {
  dict for {name pins} [reference_pins $sdc] {
    dict set references $name [lindex $pins 0]
  }
}
set arrivals {}
dict for {name pin} $references {
  set times [pin_arrivals [get_pins $pin] $name ""]
  if {$times eq ""} {
    stop reference "no rising $name arrival at $pin"
  }
  dict set arrivals $name $times
  say NOTE "reference $name" [format "%s, early %.2f ps, late %.2f ps" $pin {*}$times]
}

# ----------------------------------------------------------------------------
# Worst slack of all paths and of the port paths
# ----------------------------------------------------------------------------
set figures {}
foreach {check side} {setup max hold min} {
  foreach {group options} [list all {} inputs [list -from [all_inputs -no_clocks]] \
                             outputs [list -to [all_outputs]]] {
    set found [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      say FAIL "$check $group" "no path reported"
      continue
    }
    set path_end [lindex $found 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set endpoint [get_full_name [$path_end pin]]
    dict set figures "$check $group" [list $slack $endpoint]
    say NOTE "$check $group" [format "%+.2f ps at %s" $slack $endpoint]
  }
}
set channel [open $results/${mode}_${corner}_$form.txt w]
puts $channel [list figures $figures references $references arrivals $arrivals]
close $channel
if {[dict size $figures] != 6} {
  puts "FAIL  $check_name"
  exit 1
}

# ----------------------------------------------------------------------------
# Resolved against source
# ----------------------------------------------------------------------------
# The source run at the same corner is read back and every figure must
# agree within the tolerance.
if {$form eq "resolved"} {
  set tolerance $::env(HANDOFF_SDC_TOLERANCE)
  set source_file $results/${mode}_${corner}_source.txt
  if {![file exists $source_file]} {
    stop compare "no source run at $corner ($source_file)"
  }
  set channel [open $source_file r]
  set source [read $channel]
  close $channel
  if {[catch {dict get $source figures} source_figures] || [dict size $source_figures] != 6} {
    stop compare "source run at $corner has no complete figures"
  }
  # The helper chooses its reference register anew in each session, so the
  # two runs may count from different registers near the mean. The widest
  # gap between their early or late arrivals is allowed beyond the tolerance.
  set failures 0
  set allowance 0.0
  dict for {name pin} [dict get $source references] {
    if {![dict exists $references $name]} {
      say FAIL "reference $name" "none in the resolved file, $pin in the source run"
      incr failures
      continue
    }
    lassign [pin_arrivals [get_pins $pin] $name ""] early late
    lassign [dict get $arrivals $name] resolved_early resolved_late
    set gap [expr {max(abs($resolved_early - $early), abs($resolved_late - $late))}]
    set allowance [expr {max($allowance, $gap)}]
    say NOTE "references $name" [format "resolved %s, source %s, %.2f ps apart" \
                                   [dict get $references $name] $pin $gap]
  }
  set limit [expr {$tolerance + $allowance}]
  dict for {figure values} $figures {
    set slack [lindex $values 0]
    set other [lindex [dict get $source_figures $figure] 0]
    set difference [expr {$slack - $other}]
    set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    say $verdict "$figure $corner" [format "resolved %+.2f ps, source %+.2f ps, difference %+.2f ps" \
                                      $slack $other $difference]
  }
  if {$failures} {
    puts [format "FAIL  %s: %d faults, figures held to %.2f ps" $check_name $failures $limit]
    exit 1
  }
}
puts "PASS  $check_name"
exit 0
