# ============================================================================
# hold_split.tcl : hold buffers of one level by endpoint class
# ============================================================================

set level $::env(DESIGN_NAME)
set check_name "hold split $level"

proc stop {message} {
  puts "FAIL  input                    $message"
  puts "FAIL  $::check_name"
  exit 1
}

foreach variable {HOLD_SPLIT_DEF HOLD_SPLIT_SPEF HOLD_SPLIT_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    stop "$variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
  }
}
set hold_cells $::env(HOLD_BUFFER_CELLS)
if {![llength $hold_cells]} {
  stop "HOLD_BUFFER_CELLS is empty"
}

# ----------------------------------------------------------------------------
# Final layout at the fast corner
# ----------------------------------------------------------------------------
foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set block_lef ""
if {[info exists ::env(BLOCK_LIB_FF)] && $::env(BLOCK_LIB_FF) ne ""} {
  if {![file exists $::env(BLOCK_LIB_FF)]} {
    stop "$::env(BLOCK_LIB_FF), the bank's fast view, is missing"
  }
  read_liberty $::env(BLOCK_LIB_FF)
  set block_lef $::env(BLOCK_LEF)
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF) $block_lef] {
  read_lef $lef
}
read_def $::env(HOLD_SPLIT_DEF)
read_spef $::env(HOLD_SPLIT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SPLIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPLIT_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------
# Counted as the area check counts it: no macros, taps, fill or decap.
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] ||
      [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
  set cell_area [expr {$cell_area + $area}]
  if {$name in $hold_cells} {
    lappend buffers [list [$inst getName] $area]
  }
}
if {$cell_area == 0.0} {
  stop "no standard cells in $::env(HOLD_SPLIT_DEF)"
}

# ----------------------------------------------------------------------------
# Class of each buffer
# ----------------------------------------------------------------------------
# A buffer takes the class of the worst hold path through its output, since
# that path is the one it was put in for. The path's start decides first:
# a path from an input port is a port input wherever it ends. Otherwise the
# end decides: an output port, a scan input, a macro pin (an SRAM, or a bank
# at the top), or the data pin of a flop fed from a flop.
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port] && [get_property $start direction] eq "input"} {
    return "port input"
  }
  set end [$path_end pin]
  if {[$end is_top_level_port]} {
    return "port output"
  }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $end]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return "macro pin"
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return "scan input"
  }
  return "flop to flop"
}

set classes {"port input" "port output" "scan input" "flop to flop" "macro pin" "no hold path"}
foreach class $classes {
  set count($class) 0
  set class_area($class) 0.0
}
# Buffers whose chain of hold buffers ends on an output port or its port
# buffer, whatever
# their class, for comparison with a count by load alone
proc drives_output {name} {
  set inst [$::block findInst $name]
  for {set step 0} {$step < 16} {incr step} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$master in $::hold_cells} {
        set next $load
      } elseif {[string match BUF* $master]} {
        set load_output [$load findITerm Y]
        if {$load_output ne "NULL" && [$load_output getNet] ne "NULL" && [llength [[$load_output getNet] getBTerms]]} {
          return 1
        }
      }
    }
    if {$next eq ""} {
      return 0
    }
    set inst $next
  }
  return 0
}

set examples [dict create]
set output_drivers [dict create]
foreach entry $buffers {
  lassign $entry name buffer_area
  set output [get_pins -quiet $name/Y]
  set path_end ""
  if {[llength $output]} {
    set path_end [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  }
  set class [expr {$path_end eq "" ? "no hold path" : [path_class $path_end]}]
  incr count($class)
  if {[drives_output $name]} {
    dict incr output_drivers $class
  }
  set class_area($class) [expr {$class_area($class) + $buffer_area}]
  if {![dict exists $examples $class]} {
    dict set examples $class [expr {$path_end eq "" ? $name : "$name, [get_full_name [get_property $path_end startpoint]] to [get_full_name [$path_end pin]]"}]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set total 0
set total_area 0.0
puts [format "NOTE  %-24s %s with %s" layout $::env(HOLD_SPLIT_DEF) $::env(HOLD_SPLIT_SPEF)]
puts [format "NOTE  %-24s %s" constraints $::env(HOLD_SPLIT_SDC)]
puts [format "NOTE  %-24s %8s %12s %10s" class buffers "area (um2)" "of cells"]
foreach class $classes {
  puts [format "NOTE  %-24s %8d %12.1f %9.2f%%" $class $count($class) $class_area($class) \
          [expr {100.0 * $class_area($class) / $cell_area}]]
  incr total $count($class)
  set total_area [expr {$total_area + $class_area($class)}]
}
puts [format "NOTE  %-24s %8d %12.1f %9.2f%%" all $total $total_area [expr {100.0 * $total_area / $cell_area}]]
puts [format "NOTE  %-24s %.1f um2" "cell area" $cell_area]
dict for {class example} $examples {
  puts [format "NOTE  %-24s %s" "e.g. $class" $example]
}

set drivers [tcl::mathop::+ 0 {*}[dict values $output_drivers]]
puts [format "NOTE  %-24s %d buffers, by class: %s" "chains to output ports" $drivers \
        [join [lmap {class number} $output_drivers {format "%s %d" $class $number}] ", "]]

if {$total == 0} {
  puts "FAIL  $check_name: no cell of $hold_cells in the layout"
  exit 1
}
if {$count(no hold path) > 0} {
  puts [format "NOTE  %-24s %d buffers lie on no constrained hold path" unclassified $count(no hold path)]
}
puts "PASS  $check_name"
exit 0
