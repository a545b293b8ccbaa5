# ============================================================================
# scan_swap.tcl : replace flops by scan flops, enable clock gates
# ============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE) not found"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, so each flop is
# rebuilt under its own name with the same connections. SE goes to the scan
# enable now, and SI is stitched after the first global placement.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    lappend skipped [$inst getName]
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops swapped: $swapped"
if {[llength $skipped] > 0} {
  error "flops without a scan twin: [lrange $skipped 0 9]"
}

# ----------------------------------------------------------------------------
# Remaining flops
# ----------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "Not on a chain: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain sequential cells cannot be scanned"
}

# ----------------------------------------------------------------------------
# Clock gate test enable
# ----------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$tie_net ne "NULL" && $tie_net ne $scan_enable && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
puts "Clock gates on scan enable: $gates"

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
