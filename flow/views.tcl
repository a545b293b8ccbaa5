# ============================================================================
# views.tcl : block views of a level, one corner a session
# ============================================================================

set view $::env(ABSTRACT_VIEW)
set stage $::env(VIEW_STAGE)
set out $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)
file mkdir $::env(RESULTS_DIR)/views

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out.lef

  # The top places the bank mirrored about both axes, which its view must
  # allow, and the abstract writer leaves the symmetry out.
  set file [open $out.lef r]
  set text [read $file]
  close $file
  if {![regsub {(\n *CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    error "no CLASS BLOCK line in $out.lef"
  }
  set file [open $out.lef w]
  puts -nonewline $file $text
  close $file
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# Two corners loaded together give the fast view the slow clock-to-output,
# and the port drivers are left out, because the model would otherwise add
# the clock port's driver to every arc.
set corner_libs [dict create \
  slow    [concat $::env(SS_LIB_FILES) $::env(BLOCK_LIB_SS)] \
  typical [concat $::env(TT_LIB_FILES) $::env(BLOCK_LIB_TT)] \
  fast    [concat $::env(FF_LIB_FILES) $::env(BLOCK_LIB_FF)]]
foreach lib [concat [dict get $corner_libs $view] $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::port_drivers 0
set ::clock_tree_built [file exists $::env(RESULTS_DIR)/$stage.spef]
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$::clock_tree_built} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN_NAME)_$view $out\_$view.lib

# ----------------------------------------------------------------------------
# Slack of each input at its budget
# ----------------------------------------------------------------------------
# The fast session also writes the bank's own hold slack through each data
# input, from the minimum input delays of the constraints, and the slow
# session its own setup slack, from the maximum input delays, for the budget
# views of the top's implementation (flow/budget_view.py). The constraints
# are read again with their port drivers, as the budget check reads the bank
# alone: without them scan_in read 4.9 ps less hold slack, and a top built
# on such a view delivered 5.1 ps where 10 were asked. The clock and the
# scan enable carry no data in the mode that times them.
if {$view in {fast slow}} {
  set kind [expr {$view eq "fast" ? "min" : "max"}]
  set check [expr {$view eq "fast" ? "hold" : "setup"}]
  set ::port_drivers 1
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/$stage.spef
  } else {
    estimate_parasitics -placement
  }
  set slacks [open $out\_$view\_slacks.tsv w]
  puts $slacks "# $check slack at [expr {$view eq "fast" ? "FF" : "SS"}] through each input at its\
    [expr {$view eq "fast" ? "minimum" : "maximum"}] input delay, ps"
  foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in [concat $::env(CLOCK_PORTS) $::env(SCAN_ENABLE)]} {
      continue
    }
    set path_end [lindex [find_timing_paths -through [get_ports $port] -path_delay $kind -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts $slacks "$port\tuntimed"
    } else {
      puts $slacks [format "%s\t%.2f" $port [sta::time_sta_ui [$path_end slack]]]
    }
  }
  close $slacks
}
