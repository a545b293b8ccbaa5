# ============================================================================
# hold_budgets.tcl : hold slack through the bank pins, alone or flat
# ============================================================================

set context $::env(BUDGET_CONTEXT)
set mode $::env(BUDGET_MODE)
set check_name "hold budgets $context $mode"

proc stop {message} {
  puts "FAIL  input                    $message"
  puts "FAIL  $::check_name"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

foreach variable {FLAT_BANK_NETLIST FLAT_BANK_SPEF_FAST FLAT_TOP_NETLIST FLAT_TOP_SPEF_FAST BUDGET_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach variable {FLAT_BANK_NETLIST FLAT_BANK_SPEF_FAST} {
  if {![file exists $::env($variable)]} {
    stop "$::env($variable) is missing"
  }
}
if {$context eq "flat"} {
  foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF_FAST} {
    if {![file exists $::env($variable)]} {
      stop "$::env($variable) is missing"
    }
  }
} elseif {$context ne "bank"} {
  stop "context $context is neither bank nor flat"
}

# ----------------------------------------------------------------------------
# Fast corner only
# ----------------------------------------------------------------------------
foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

read_verilog $::env(FLAT_BANK_NETLIST)
if {$context eq "flat"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design sf_top
  set banks [lsort -dictionary [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
  if {[llength $banks] != 8} {
    stop "[llength $banks] bank instances linked, 8 expected"
  }
  set sdc $::env(BUDGET_SDC_DIR)/sf_top_$mode.sdc
} else {
  link_design sf_bank
  set banks {}
  set sdc $::env(BUDGET_SDC_DIR)/sf_bank_$mode.sdc
}

proc read_parasitics {} {
  if {$::context eq "flat"} {
    read_spef $::env(FLAT_TOP_SPEF_FAST)
  }
  foreach bank [expr {$::context eq "flat" ? $::banks : {{}}}] {
    if {$bank eq ""} {
      read_spef $::env(FLAT_BANK_SPEF_FAST)
    } else {
      read_spef -path $bank $::env(FLAT_BANK_SPEF_FAST)
    }
  }
}
read_parasitics

# The constraints are read on the extracted tree, as sign-off reads them,
# and the parasitics again so that the port loads are timed.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# ----------------------------------------------------------------------------
# Bank ports
# ----------------------------------------------------------------------------
# The clock and the scan enable are left out, since neither carries data in
# the mode that times it.
set bank_ports {}
if {$context eq "flat"} {
  foreach pin [get_pins -quiet [lindex $banks 0]/*] {
    regsub {^[^/]+/} [get_full_name $pin] {} name
    if {$name ni {clk scan_en}} {
      lappend bank_ports [list $name [get_property $pin direction]]
    }
  }
} else {
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name ni {clk scan_en}} {
      lappend bank_ports [list $name [get_property $port direction]]
    }
  }
}
if {![llength $bank_ports]} {
  stop "no bank ports found"
}

# Minimum delays as the timer holds them, so that the bank's slack can be
# taken back to a budget of 0
set minimum [dict create]
if {$context eq "bank"} {
  set written $::env(BUDGET_OUT).sdc
  write_sdc -no_timestamp -digits 6 $written
  set file [open $written r]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) .* -min .*\[get_ports \{([^\}]+)\}\]} $line -> kind value port]} {
      dict set minimum $port $value
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Worst hold path through each pin
# ----------------------------------------------------------------------------
set out [open $::env(BUDGET_OUT) w]
puts $out "# [file tail [info script]] $context $mode, fast corner"
puts $out "# netlists $::env(FLAT_BANK_NETLIST) [expr {$context eq "flat" ? $::env(FLAT_TOP_NETLIST) : ""}]"
puts $out "# instance\tport\tdirection\tslack_ps\tminimum_ps\tstart\tend"
set timed 0
set untimed 0
foreach instance [expr {$context eq "flat" ? $banks : {{}}}] {
  foreach entry $bank_ports {
    lassign $entry name direction
    if {$instance eq ""} {
      set through [get_ports $name]
    } else {
      set through [get_pins $instance/$name]
    }
    set path_end [lindex [find_timing_paths -through $through -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      incr untimed
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    set offset [expr {[dict exists $minimum $name] ? [dict get $minimum $name] : 0.0}]
    puts $out [join [list [expr {$instance eq "" ? "-" : $instance}] $name $direction \
                       [ps [$path_end slack]] $offset $start $end] \t]
    incr timed
  }
}
close $out

puts [format "NOTE  %-24s %s" constraints $sdc]
puts [format "NOTE  %-24s %d pins timed, %d with no hold path" pins $timed $untimed]
if {$timed == 0} {
  puts "FAIL  $check_name: no hold path through any bank pin"
  exit 1
}
puts "PASS  $check_name"
exit 0
