# ============================================================================
# extraction_timing.tcl : one level timed at one corner on one extraction
# ============================================================================
# Writes the worst slack of the corner's check (setup at slow, hold at fast)
# and, at the top in func mode, the clock arrival of every port register,
# so that two extractions of one layout can be set side by side by
# checks/extraction_correlation.py. One corner a session, since a session
# with several corners mixes their clock latencies.

set check_name "extraction timing $::env(XT_LEVEL) $::env(XT_MODE) $::env(XT_CORNER) $::env(XT_SOURCE)"

proc stop {message} {
  puts "FAIL  input                    $message"
  puts "FAIL  $::check_name"
  exit 1
}

foreach variable {XT_LEVEL XT_MODE XT_CORNER XT_SOURCE XT_NETLIST XT_SPEF XT_SDC XT_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach variable {XT_NETLIST XT_SPEF XT_SDC} {
  if {![file exists $::env($variable)]} {
    stop "$::env($variable) is missing"
  }
}
set level $::env(XT_LEVEL)
set corner $::env(XT_CORNER)
set libs [dict create slow $::env(SS_LIB_FILES) fast $::env(FF_LIB_FILES)]
if {![dict exists $libs $corner]} {
  stop "corner $corner is neither slow nor fast"
}
set block_lib [expr {[info exists ::env(XT_BLOCK_LIB)] ? $::env(XT_BLOCK_LIB) : ""}]
if {$level eq "sf_top" && ($block_lib eq "" || ![file exists $block_lib])} {
  stop "the bank's $corner view ($block_lib) is missing"
}

define_corners $corner
foreach lib [concat [dict get $libs $corner] $::env(MACRO_LIB_FILES) $block_lib] {
  read_liberty $lib
}
read_verilog $::env(XT_NETLIST)
link_design $level
read_spef $::env(XT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(XT_SPEF)

set out [open $::env(XT_OUT) w]
puts $out "# $check_name: $::env(XT_NETLIST) $::env(XT_SPEF) $::env(XT_SDC)"
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
if {$path_end eq ""} {
  stop "no $kind path timed"
}
puts $out [format "worst\t%s\t%.2f\t%s" [expr {$kind eq "max" ? "setup" : "hold"}] \
  [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
# The worst path that ends inside the level, at a register, macro or block
# pin, apart from those that end at an output port
set inside [lindex [find_timing_paths -path_delay $kind -to [all_registers -data_pins] -group_path_count 1 \
                      -sort_by_slack] 0]
if {$inside ne ""} {
  puts $out [format "inside\t%s\t%.2f\t%s" [expr {$kind eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [$inside slack]] [get_full_name [$inside pin]]]
}

# ----------------------------------------------------------------------------
# Port registers of the top
# ----------------------------------------------------------------------------
# The top's registers that take a top input or drive a top output, as the
# clock report finds them, with the midpoint of the early and late arrival
# of the rising clock edge at their clock pins.
set registers 0
if {$level eq "sf_top" && $::env(XT_MODE) eq "func"} {
  set pins [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk scan_en}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -endpoints_only -flat]
    } else {
      set found [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $found {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "sf_bank" || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict for {name pin} $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      stop "no rising clock arrival at $name"
    }
    puts $out [format "arrival\t%s\t%.3f" $name [expr {($early + $late) / 2.0}]]
    incr registers
  }
  if {!$registers} {
    stop "no port register found"
  }
}
close $out
puts [format "NOTE  %-24s %s" netlist $::env(XT_NETLIST)]
puts [format "NOTE  %-24s %s" parasitics $::env(XT_SPEF)]
puts [format "NOTE  %-24s %d port registers" registers $registers]
puts "PASS  $check_name"
exit 0
