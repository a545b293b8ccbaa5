# ============================================================================
# budgets.tcl : slack through the bank pins, alone or flat, at one corner
# ============================================================================
# At the fast corner the worst hold path through each pin, at the slow
# corner the worst setup path. checks/budgets.py sets the two contexts side
# by side.

set context $::env(BUDGET_CONTEXT)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set check_name "budgets $context $mode $corner"

proc stop {message} {
  puts "FAIL  input                    $message"
  puts "FAIL  $::check_name"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

if {$corner eq "fast"} {
  set suffix FAST
  set kind min
  set libs $::env(FF_LIB_FILES)
} elseif {$corner eq "slow"} {
  set suffix SLOW
  set kind max
  set libs $::env(SS_LIB_FILES)
} else {
  stop "corner $corner is neither slow nor fast"
}
foreach variable [list FLAT_BANK_NETLIST FLAT_BANK_SPEF_$suffix FLAT_TOP_NETLIST FLAT_TOP_SPEF_$suffix BUDGET_OUT] {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach variable [list FLAT_BANK_NETLIST FLAT_BANK_SPEF_$suffix] {
  if {![file exists $::env($variable)]} {
    stop "$::env($variable) is missing"
  }
}
if {$context eq "flat"} {
  foreach variable [list FLAT_TOP_NETLIST FLAT_TOP_SPEF_$suffix] {
    if {![file exists $::env($variable)]} {
      stop "$::env($variable) is missing"
    }
  }
} elseif {$context ne "bank"} {
  stop "context $context is neither bank nor flat"
}

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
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
    read_spef $::env(FLAT_TOP_SPEF_$::suffix)
  }
  foreach bank [expr {$::context eq "flat" ? $::banks : {{}}}] {
    if {$bank eq ""} {
      read_spef $::env(FLAT_BANK_SPEF_$::suffix)
    } else {
      read_spef -path $bank $::env(FLAT_BANK_SPEF_$::suffix)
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

# Port delays of the corner's check as the timer holds them, so that the
# bank's slack can be taken back to its budget
set minimum [dict create]
if {$context eq "bank"} {
  set written $::env(BUDGET_OUT).sdc
  write_sdc -no_timestamp -digits 6 $written
  set pattern [string map [list KIND $kind] \
    {^set_(input|output)_delay (-?[0-9.]+) .* -KIND .*\[get_ports \{([^\}]+)\}\]}]
  set file [open $written r]
  while {[gets $file line] >= 0} {
    if {[regexp $pattern $line -> way value port]} {
      dict set minimum $port $value
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Worst path through each pin
# ----------------------------------------------------------------------------
set out [open $::env(BUDGET_OUT) w]
puts $out "# [file tail [info script]] $context $mode, $corner corner, $kind paths"
puts $out "# netlists $::env(FLAT_BANK_NETLIST) [expr {$context eq "flat" ? $::env(FLAT_TOP_NETLIST) : ""}]"
puts $out "# instance\tport\tdirection\tslack_ps\tdelay_ps\tstart\tend"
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
    set path_end [lindex [find_timing_paths -through $through -path_delay $kind -group_path_count 1] 0]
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
puts [format "NOTE  %-24s %d pins timed, %d with no %s path" pins $timed $untimed $kind]
if {$timed == 0} {
  puts "FAIL  $check_name: no $kind path through any bank pin"
  exit 1
}
puts "PASS  $check_name"
exit 0
