# ============================================================================
# clock_report.tcl : insertion, skew and port register arrival
# ============================================================================

set check_name "clock report"
source [file join [file dirname [info script]] flat_setup.tcl]

# Targets from the specification and the clock plan
set insertion_limit 600.0
set skew_limit      100.0
set port_target     450.0
set port_window      30.0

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

# ----------------------------------------------------------------------------
# Clock arrival at every register clock pin
# ----------------------------------------------------------------------------
# Each pin gets the early and late arrival of its rising clock edge, derates
# included. The skew and the port register figures use the midpoint of the
# two, so that the derates do not count as skew. Clock gates drive clocks and
# are not sinks of the tree.
proc instance_group {name} {
  if {[regexp {^([^/]+)/} $name -> bank] && [lsearch -exact $::banks $bank] >= 0} {
    return $bank
  }
  return top
}

set macro_cells {}
foreach lib $::env(MACRO_LIB_FILES) {
  lappend macro_cells [file rootname [file tail $lib]]
}

# A macro shows among the registers by one clock pin only, so every pin of
# its own that ends in clk (clk, rclk, wclk) is taken.
set sinks {}
set macros [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_cells} {
    dict set macros [get_full_name $cell] $cell
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks [list $pin [get_full_name $pin] flop]
  }
}
dict for {name cell} $macros {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {clk$} [get_full_name $pin]]} {
      lappend sinks [list $pin [get_full_name $pin] macro]
    }
  }
}

set arrivals [dict create]
set missing 0
foreach corner {slow fast} {
  foreach sink $sinks {
    lassign $sink pin name kind
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
      incr missing
      continue
    }
    dict set arrivals $corner $name [list $clock $kind [instance_group $name] $early $late]
  }
}
judge [expr {$missing == 0 && [llength $sinks] > 0}] "clock sinks" \
  [format "%d register and macro clock pins, %d without a rising clock arrival" [llength $sinks] $missing]

# ----------------------------------------------------------------------------
# Insertion by instance
# ----------------------------------------------------------------------------
set report_file $::env(CHECK_REPORTS)/clock_insertion.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [format "%-8s %-6s %-8s %-6s %6s %9s %9s %9s" corner clock instance kind pins min_ps max_ps mean_ps]

set latest 0.0
set latest_pin ""
foreach corner {slow fast} {
  set groups [dict create]
  dict for {name entry} [dict get $arrivals $corner] {
    lassign $entry clock kind group early late
    dict lappend groups [list $clock $group $kind] [expr {($early + $late) / 2.0}]
    if {$late > $latest} {
      set latest $late
      set latest_pin "$name ($corner)"
    }
  }
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key clock group kind
    set values [dict get $groups $key]
    puts $report [format "%-8s %-6s %-8s %-6s %6d %9.1f %9.1f %9.1f" $corner $clock $group $kind \
                    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
close $report
set report [open $report_file r]
foreach line [split [string trim [read $report]] "\n"] {
  puts "      $line"
}
close $report

judge [expr {$latest <= $insertion_limit}] "insertion" \
  [format "latest late arrival %.1f ps at %s, limit %.0f ps" $latest $latest_pin $insertion_limit]

# ----------------------------------------------------------------------------
# Skew over the top and all eight banks
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  foreach {item kinds} {"skew flops" {flop} "skew with macros" {flop macro}} {
    set low ""
    set high ""
    dict for {name entry} [dict get $arrivals $corner] {
      lassign $entry clock kind group early late
      if {$clock ne "clk" || [lsearch -exact $kinds $kind] < 0} {
        continue
      }
      set middle [expr {($early + $late) / 2.0}]
      if {$low eq "" || $middle < [lindex $low 0]} {
        set low [list $middle $name]
      }
      if {$high eq "" || $middle > [lindex $high 0]} {
        set high [list $middle $name]
      }
    }
    if {$low eq ""} {
      result FAIL "$item $corner" "no clk sinks"
      continue
    }
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    judge [expr {$skew <= $skew_limit}] "$item $corner" \
      [format "%.1f ps on clk, %.1f ps at %s to %.1f ps at %s, limit %.0f ps" $skew \
         [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] $skew_limit]
  }
}

# ----------------------------------------------------------------------------
# Port registers of the top
# ----------------------------------------------------------------------------
# The registers that take a top input or drive a top output, found through
# the logic between them and the port. The clock ports and the scan enable,
# which reaches every scan flop, are left out, and so are the clock gates,
# which are no registers.
set port_registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk axi_clk scan_en}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[instance_group $cell_name] ne "top" || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet $cell_name/CLK] {
      dict set port_registers [get_full_name $clock_pin] $name
    }
  }
}

set outside {}
set worst 0.0
set worst_pin ""
dict for {pin port} $port_registers {
  if {![dict exists $arrivals slow $pin]} {
    lappend outside "$pin (no arrival)"
    continue
  }
  lassign [dict get $arrivals slow $pin] clock kind group early late
  set offset [expr {($early + $late) / 2.0 - $port_target}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin "$pin for $port"
  }
  if {abs($offset) > $port_window} {
    lappend outside $pin
  }
}
judge [expr {[dict size $port_registers] > 0 && [llength $outside] == 0}] "port registers slow" \
  [format "%d of %d outside %.0f +/- %.0f ps, worst %+.1f ps at %s" [llength $outside] \
     [dict size $port_registers] $port_target $port_window $worst $worst_pin]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "FAIL  $check_name: $failures items failed"
  exit 1
}
puts "PASS  $check_name"
exit 0
