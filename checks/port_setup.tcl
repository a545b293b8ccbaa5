# ============================================================================
# port_setup.tcl : worst setup of one level's port-input paths
# ============================================================================

set level $::env(DESIGN_NAME)
set check_name "port setup $level"
set goal $::env(PORT_SETUP_GOAL)

proc stop {message} {
  puts "FAIL  input                    $message"
  puts "FAIL  $::check_name"
  exit 1
}

foreach variable {PORT_SETUP_DEF PORT_SETUP_SPEF PORT_SETUP_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    stop "$variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}])"
  }
}

# ----------------------------------------------------------------------------
# Final layout at the slow corner
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set block_lef ""
if {[info exists ::env(BLOCK_LIB_SS)] && $::env(BLOCK_LIB_SS) ne ""} {
  if {![file exists $::env(BLOCK_LIB_SS)]} {
    stop "$::env(BLOCK_LIB_SS), the bank's slow view, is missing"
  }
  read_liberty $::env(BLOCK_LIB_SS)
  set block_lef $::env(BLOCK_LEF)
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF) $block_lef] {
  read_lef $lef
}
read_def $::env(PORT_SETUP_DEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SETUP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SETUP_SPEF)

# ----------------------------------------------------------------------------
# Paths from the inputs, clock ports aside
# ----------------------------------------------------------------------------
set clock_ports [get_ports $::env(CLOCK_PORTS)]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}
set worst ""
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1 -sort_by_slack] {
  set worst [sta::time_sta_ui [$path_end slack]]
  set endpoint [get_full_name [$path_end pin]]
  break
}
if {$worst eq ""} {
  stop "no setup path from an input port was timed"
}
report_checks -from $inputs -path_delay max -group_path_count 5 -digits 1 \
  > [file rootname $::env(PORT_SETUP_LOG)]_paths.txt
set verdict [expr {$worst >= $goal ? "PASS" : "FAIL"}]
puts [format "%-4s  %-24s WNS %7.1f ps against %.1f ps, ending at %s" $verdict "inputs slow" $worst $goal $endpoint]
puts "$verdict  $check_name"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
