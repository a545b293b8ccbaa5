# ============================================================================
# port_windows.tcl : worst paths of the top's input groups, one corner
# ============================================================================

set corner $::env(PORT_WINDOW_CORNER)
set check_name "port windows $corner"

proc stop {message} {
  puts "FAIL  input                    $message"
  puts "FAIL  $::check_name"
  exit 1
}

if {$corner eq "slow"} {
  set libs $::env(SS_LIB_FILES)
  set block_lib $::env(BLOCK_LIB_SS)
} elseif {$corner eq "fast"} {
  set libs $::env(FF_LIB_FILES)
  set block_lib $::env(BLOCK_LIB_FF)
} else {
  stop "corner $corner is neither slow nor fast"
}
foreach variable {PORT_WINDOW_DEF PORT_WINDOW_SPEF PORT_WINDOW_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    stop "$variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
  }
}
if {![info exists ::env(PORT_WINDOW_OUT)] || $::env(PORT_WINDOW_OUT) eq ""} {
  stop "PORT_WINDOW_OUT is not set"
}
if {![file exists $block_lib]} {
  stop "$block_lib, the bank's $corner view, is missing"
}

# ----------------------------------------------------------------------------
# Final layout at one corner
# ----------------------------------------------------------------------------
# One corner a session, because with both loaded the bank's fast view is
# given slow delays.
foreach lib [concat $libs $::env(MACRO_LIB_FILES) $block_lib] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF) $::env(BLOCK_LEF)] {
  read_lef $lef
}
read_def $::env(PORT_WINDOW_DEF)

# The reference pin of the budgets is chosen when the constraints are read,
# so they are read on the extracted tree, and the parasitics again so that
# the port loads are timed.
read_spef $::env(PORT_WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_WINDOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_WINDOW_SPEF)

# ----------------------------------------------------------------------------
# Input groups
# ----------------------------------------------------------------------------
set clock_ports [get_ports $::env(CLOCK_PORTS)]
set groups {
  tp_*            clk      {tp_*}
  mesh_*          clk      {mesh_*}
  ha_*            clk      {ha_*}
  rst_n,slice_id  clk      {rst_n slice_id*}
  scan_in         clk      {scan_in*}
  axi_*           axi_clk  {axi_*}
  rst_axi_n       axi_clk  {rst_axi_n}
}

# ----------------------------------------------------------------------------
# Worst path, as the timer reports it
# ----------------------------------------------------------------------------
# The figures are read from the expanded report, since the reference pin's
# arrival shows only there: report_arrival on that pin reads up to 2 ps
# away from the launch that the input delay takes.
# A setup check shows its uncertainty and check time as negative delays.
array set kind_sign {max -1 min 1}

proc worst_path {ports kind {to {}}} {
  set ends [expr {[llength $to] ? [list -to [get_pins $to]] : {}}]
  set path_end [lindex [find_timing_paths -from $ports {*}$ends -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return {}
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  with_output_to_variable text {
    report_checks -from [get_ports $start] -to [get_pins $end] -path_delay $kind \
      -format full_clock_expanded -fields {input_pin} -digits 3
  }
  set path [dict create start $start end $end kind $kind text $text]

  set number {(-?[0-9]+\.[0-9]+)}
  set stage launch
  set previous {}
  set padding 0.0
  set wire 0.0
  foreach line [split $text \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+(.*)\$" $line -> delay time description]} {
      set description [string trim $description]
      if {[regexp {^clock (\S+) \(rise edge\)} $description -> clock]} {
        dict set path ${stage}_clock $clock
        dict set path ${stage}_edge $time
      } elseif {[regexp {^[v^] input external delay$} $description]} {
        if {![regexp {^[v^] (\S+) } [lindex $previous 1] -> reference]} {
          return {}
        }
        dict set path reference $reference
        dict set path reference_arrival [expr {[lindex $previous 0] - [dict get $path launch_edge]}]
        dict set path input_delay $delay
        set stage data
      } elseif {$description eq "clock uncertainty"} {
        if {![regexp {^[v^] (\S+) } [lindex $previous 1] -> capture]} {
          return {}
        }
        dict set path capture $capture
        dict set path capture_arrival [expr {[lindex $previous 0] - [dict get $path capture_edge]}]
        dict set path uncertainty [expr {$::kind_sign($kind) * $delay}]
      } elseif {$description eq "clock reconvergence pessimism"} {
        dict set path crpr $delay
      } elseif {[regexp {^library (setup|hold|recovery|removal) time} $description]} {
        dict set path check_time [expr {$::kind_sign($kind) * $delay}]
      } elseif {$stage eq "data" && [regexp {^[v^] (\S+) \((\S+)\)} $description -> pin cell]} {
        # Pins of a cell's input carry the wire ahead of it, its output the
        # cell. Hold repair names its cells hold*, and HB cells are delay
        # cells wherever they stand.
        set instance [file dirname $pin]
        set output [expr {[llength [get_pins -quiet $pin]] && [get_property [get_pins $pin] direction] eq "output"}]
        if {$cell eq "in"} {
          dict set path driver $delay
        } elseif {!$output} {
          set wire [expr {$wire + $delay}]
        } elseif {[string match hold* $instance] || [regexp {^HB[0-9]xp67_} $cell]} {
          set padding [expr {$padding + $delay}]
        }
      }
      set previous [list $time $description]
    } elseif {$stage eq "data" && [regexp "^\\s*$number\\s+data arrival time" $line -> time]} {
      dict set path arrival [expr {$time - [dict get $path launch_edge]}]
      set stage capture
    } elseif {[regexp "^\\s*$number\\s+data required time" $line -> time]} {
      dict set path required $time
    } elseif {[regexp "^\\s*$number\\s+slack" $line -> slack]} {
      dict set path slack $slack
    }
  }
  dict set path padding $padding
  dict set path wire $wire

  foreach key {launch_clock launch_edge capture_clock capture_edge reference reference_arrival input_delay
               driver arrival capture capture_arrival uncertainty crpr check_time required slack} {
    if {![dict exists $path $key]} {
      dict set path missing $key
      return $path
    }
  }
  dict with path {
    set data [expr {$arrival - $reference_arrival - $input_delay}]
    set offset [expr {$capture_arrival - $reference_arrival}]
    set cycle [expr {$capture_edge - $launch_edge}]
  }
  dict set path data $data
  dict set path offset $offset
  dict set path cycle $cycle

  # The parts must give the timer's slack back, or a line was misread.
  dict with path {
    if {$kind eq "max"} {
      set rebuilt [expr {$cycle + $offset + $crpr - $uncertainty - $check_time - $input_delay - $data}]
    } else {
      set rebuilt [expr {$data + $input_delay - $offset + $crpr - $uncertainty - $check_time}]
    }
  }
  dict set path rebuilt $rebuilt
  return $path
}

# ----------------------------------------------------------------------------
# Both checks of every group
# ----------------------------------------------------------------------------
set out [open $::env(PORT_WINDOW_OUT) w]
puts $out "# [file tail [info script]] $corner corner, $::env(PORT_WINDOW_DEF)"
puts $out "# parasitics $::env(PORT_WINDOW_SPEF), constraints $::env(PORT_WINDOW_SDC)"
set columns {group clock check slack data driver padding wire input_delay reference_arrival capture_arrival
             offset check_time uncertainty crpr cycle period capture_clock start end reference}
puts $out "# [join $columns \t]"

# The hold paths of the other corner's run, when given, are timed here too,
# so that a path's delay is known at both corners.
set pairs [dict create]
if {[info exists ::env(PORT_WINDOW_PAIRS)] && $::env(PORT_WINDOW_PAIRS) ne ""} {
  if {![file exists $::env(PORT_WINDOW_PAIRS)]} {
    stop "$::env(PORT_WINDOW_PAIRS), the other corner's paths, is missing"
  }
  set file [open $::env(PORT_WINDOW_PAIRS) r]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[string match #* $line] || [lindex $fields 2] ne "hold"} {
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      stop "$::env(PORT_WINDOW_PAIRS): unparsed line '$line'"
    }
    dict set pairs [lindex $fields 0] [lrange $fields end-2 end-1]
  }
  close $file
  if {![dict size $pairs]} {
    stop "$::env(PORT_WINDOW_PAIRS) holds no hold path"
  }
}

set failures 0
foreach {group clock patterns} $groups {
  set ports {}
  foreach port [get_ports -quiet $patterns] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    puts [format "FAIL  %-16s no input port matches %s" $group $patterns]
    incr failures
    continue
  }
  set checks {setup max {} hold min {}}
  if {[dict exists $pairs $group]} {
    lassign [dict get $pairs $group] start end
    lappend checks pair min [list [get_ports $start] $end]
  } elseif {[dict size $pairs]} {
    puts [format "FAIL  %-16s no hold path of the other corner" $group]
    incr failures
  }
  foreach {check kind pair} $checks {
    set path [expr {[llength $pair] ? [worst_path [lindex $pair 0] $kind [lindex $pair 1]] : [worst_path $ports $kind]}]
    if {![dict size $path]} {
      puts [format "FAIL  %-16s %-5s no timed path from %d ports" $group $check [llength $ports]]
      incr failures
      continue
    }
    if {[dict exists $path missing]} {
      puts [format "FAIL  %-16s %-5s no %s in the report of %s" $group $check [dict get $path missing] [dict get $path start]]
      incr failures
      continue
    }
    dict with path {}
    if {$launch_clock ne $clock} {
      puts [format "FAIL  %-16s %-5s launched by %s, not %s" $group $check $launch_clock $clock]
      incr failures
      continue
    }
    if {abs($rebuilt - $slack) > 0.01 || abs($required - ($capture_edge + $capture_arrival + $crpr
                                         + ($kind eq "max" ? -$uncertainty - $check_time : $uncertainty + $check_time))) > 0.01} {
      puts [format "FAIL  %-16s %-5s parts give %.3f ps where the timer reads %.3f ps" $group $check $rebuilt $slack]
      incr failures
      continue
    }
    dict set path period [get_property [get_clocks $clock] period]
    set row [list $group $clock $check]
    foreach key [lrange $columns 3 end] {
      set value [dict get $path $key]
      lappend row [expr {[string is double -strict $value] && $key ni {start end reference capture_clock} ?
                         [format %.3f $value] : $value}]
    }
    puts $out [join $row \t]
    puts [format "NOTE  %-16s %-5s slack %8.1f ps, data %6.1f ps, offset %+6.1f ps, %s to %s" \
            $group $check $slack $data $offset $start $end]
  }
}
close $out

if {$failures} {
  puts "FAIL  $check_name: $failures group checks unread"
  exit 1
}
puts "PASS  $check_name"
exit 0
