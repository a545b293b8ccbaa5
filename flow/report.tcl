# ============================================================================
# report.tcl : placed timing, area and scan figures
# ============================================================================

set prefix $::env(REPORTS_DIR)/$::env(REPORT_STAGE)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_wns -digits 1 > ${prefix}_wns.txt
report_tns -digits 1 >> ${prefix}_wns.txt
report_worst_slack -min -digits 1 >> ${prefix}_wns.txt

# Worst endpoints with their start point and logic depth, for RTL fixes:
# first over all endpoints, then between registers alone.
set paths [open ${prefix}_paths.tsv w]
puts $paths "kind\tslack_ps\tdepth\tstartpoint\tendpoint"
set all_ends [find_timing_paths -path_delay max -group_path_count 40 \
                -endpoint_path_count 1 -sort_by_slack]
set register_ends [find_timing_paths -path_delay max -group_path_count 40 \
                     -endpoint_path_count 1 -sort_by_slack \
                     -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach {kind path_ends} [list all $all_ends register $register_ends] {
  foreach path_end $path_ends {
    set start [$path_end startpoint]
    set end [$path_end pin]
    set ends [list [$start instance] [$end instance]]
    set cells [dict create]
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [lsearch -exact $ends $inst] < 0} {
        dict set cells [get_full_name $inst] 1
      }
    }
    puts $paths [format "%s\t%.1f\t%d\t%s\t%s" $kind [sta::time_sta_ui [$path_end slack]] \
      [dict size $cells] [get_full_name $start] [get_full_name $end]]
  }
}
close $paths

# ----------------------------------------------------------------------------
# Area, cells and scan enable
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set decap_cells 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match DECAP* [$master getName]]} {
    incr decap_cells
    set decap_area [expr {$decap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set um2 [expr {double($dbu) * $dbu}]
set summary [open ${prefix}_summary.txt w]
puts $summary [format "core_um        %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells          %d" $cells]
puts $summary [format "cell_area_um2  %.1f" [expr {$cell_area / $um2}]]
puts $summary [format "macro_area_um2 %.1f" [expr {$macro_area / $um2}]]
puts $summary [format "tap_area_um2   %.1f" [expr {$tap_area / $um2}]]
puts $summary [format "decap_cells    %d" $decap_cells]
puts $summary [format "decap_area_um2 %.1f" [expr {$decap_area / $um2}]]
puts $summary [format "utilization    %.1f%%" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $summary [format "setup_wns_ps   %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps   %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps    %.1f" [sta::worst_slack -min]]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable ne "NULL"} {
  puts $summary [format "scan_en_fanout %d" [llength [$scan_enable getITerms]]]
}
close $summary
