# ============================================================================
# clock_arrival.tcl : clock arrival figures at registers and macros
# ============================================================================

# Arrival midway between the early and the late edge, as the port budgets
# count it, or an empty string where the pin sees no rising clock.
proc clock_arrival {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# {flops {{arrival pin} ...} macros {...}} at one corner. Clock gates are
# left out, since they are no sinks of the tree.
proc clock_arrivals {corner} {
  set macro_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macro_masters [$master getName]
      }
    }
  }
  set found [dict create flops {} macros {}]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [clock_arrival $corner $pin]
    if {$arrival eq ""} {
      continue
    }
    set kind [expr {$master in $macro_masters ? "macros" : "flops"}]
    dict lappend found $kind [list $arrival [get_full_name $pin]]
  }
  return $found
}

proc report_clock_arrivals {file_name} {
  set out [open $file_name w]
  puts $out [format "%-6s %-7s %6s %8s %8s %8s  %s" corner sinks count min_ps mean_ps max_ps "earliest and latest"]
  foreach corner {slow fast} {
    set found [clock_arrivals $corner]
    foreach kind {flops macros} {
      set values [lsort -real -index 0 [dict get $found $kind]]
      if {![llength $values]} {
        continue
      }
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + [lindex $value 0]}]
      }
      puts $out [format "%-6s %-7s %6d %8.1f %8.1f %8.1f  %s %s" $corner $kind [llength $values] \
        [lindex $values 0 0] [expr {$sum / [llength $values]}] [lindex $values end 0] \
        [lindex $values 0 1] [lindex $values end 1]]
    }
  }
  close $out
}
