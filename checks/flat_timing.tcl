# ============================================================================
# flat_timing.tcl : setup and hold across both levels
# ============================================================================

set mode $::env(CHECK_MODE)
set check_name "flat timing $mode"
source [file join [file dirname [info script]] flat_setup.tcl]

set reports $::env(CHECK_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------
set failures 0
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $reports/${mode}_${corner}_$check.txt
    set worst ""
    set endpoint ""
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] {
      set worst [sta::time_sta_ui [$path_end slack]]
      set endpoint [get_full_name [$path_end pin]]
      break
    }
    set total 0.0
    set violators 0
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
      incr violators
    }
    if {$worst eq ""} {
      puts [format "FAIL  %-24s no slack reported" "$check $corner"]
      incr failures
      continue
    }
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-4s  %-24s WNS %7.1f ps, TNS %9.1f ps over %d endpoints, worst at %s" $verdict \
            "$check $corner" $worst $total $violators $endpoint]
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
with_output_to_variable text {check_setup -unconstrained_endpoints}
set unconstrained [llength [regexp -all -inline {\n} [string trim $text]]]
if {[string trim $text] ne ""} {
  puts [format "NOTE  %-24s %s" "unconstrained" [lindex [split [string trim $text] "\n"] 0]]
}

if {$failures > 0} {
  puts "FAIL  $check_name: $failures of 4 slack figures negative"
  exit 1
}
puts "PASS  $check_name"
exit 0
