# ============================================================================
# path_classes.tcl : worst setup path of each class of a saved stage
# ============================================================================
# Reads OPEN_STAGE of the level at the slow corner, as the flow times it
# there (ideal clocks before the tree, propagated after it), and writes the
# worst setup slack of each class of paths, with its start and end, to
# REPORTS_DIR/OPEN_STAGE_classes.txt. A class that has no path is written as
# such, never as a slack.

source flow/open.tcl
if {[string compare $::env(OPEN_STAGE) 6_cts] >= 0} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
if {[string compare $::env(OPEN_STAGE) 8_route] >= 0 && [file exists $::env(RESULTS_DIR)/$::env(OPEN_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(OPEN_STAGE).spef
} else {
  estimate_parasitics -placement
}

set memories [get_cells -quiet -filter "ref_name =~ fake*" *]
set blocks [get_cells -quiet -filter "ref_name == sf_bank" *]
set registers [all_registers -edge_triggered]
set data_inputs [lsearch -all -inline -not -regexp [get_ports -filter "direction == input"] {^(clk|axi_clk|scan_en)$}]

# name, then the options of find_timing_paths
set classes {}
if {[llength $memories]} {
  lappend classes [list "memory output to register (read cycle)" -from $memories -to $registers]
  lappend classes [list "register to memory input" -from $registers -to $memories]
}
if {[llength [get_cells -quiet u_pet*]]} {
  lappend classes [list "into the PET (match and ack)" -to [get_cells -quiet -hierarchical u_pet*]]
}
if {[llength $blocks]} {
  lappend classes [list "register to bank pin (request across the spine)" -from $registers -to $blocks]
  lappend classes [list "bank pin to register (response across the spine)" -from $blocks -to $registers]
}
foreach prefix {tp_ mesh_ ha_ axi_ req rsp mrsp snp wb_ csr_ rst slice_id scan_} {
  set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  if {[llength $inputs]} {
    lappend classes [list "input ports ${prefix}*" -from $inputs]
  }
  if {[llength $outputs]} {
    lappend classes [list "output ports ${prefix}*" -to $outputs]
  }
}
if {[llength [get_clocks -quiet axi_clk]]} {
  lappend classes [list "crossing clk to axi_clk" -from [get_clocks clk] -to [get_clocks axi_clk]]
  lappend classes [list "crossing axi_clk to clk" -from [get_clocks axi_clk] -to [get_clocks clk]]
}
lappend classes [list "register to register" -from $registers -to $registers]
lappend classes [list "all paths"]

set out [open $::env(REPORTS_DIR)/$::env(OPEN_STAGE)_classes.txt w]
puts $out [format "# Worst setup path by class, %s at the slow corner (flow/path_classes.tcl)" $::env(OPEN_STAGE)]
puts $out [format "%-50s %9s %5s  %s" class slack_ps depth "start -> end"]
foreach class $classes {
  set name [lindex $class 0]
  set paths [find_timing_paths {*}[lrange $class 1 end] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out [format "%-50s %9s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set depth [llength [get_property $path points]]
  puts $out [format "%-50s %9.1f %5d  %s -> %s" $name $slack [expr {$depth / 2}] $start $end]
}
close $out
puts [exec cat $::env(REPORTS_DIR)/$::env(OPEN_STAGE)_classes.txt]
