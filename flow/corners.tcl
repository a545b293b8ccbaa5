# ============================================================================
# corners.tcl : load a saved stage at the slow and fast corners
# ============================================================================

# The macros have a typical view only, which serves both corners under the
# wider derate of the constraints. Blocks are repaired against their budget
# views where the level names them. The fast one asks at each input for the
# minimum budget plus its margin, from the tree stage on. The slow one asks
# for the maximum budget, and only the ECO stage (which sets
# ::setup_budget_view) reads it, on the extracted wires: read from the tree
# stage on (T46), it had the tree stage's repair rebuild the buffer trees of
# the mesh response data towards their budgets on placement estimates, and
# those read 506.4 ps short at global route. A stage that sets
# ::block_views_extracted reports on the extracted views instead, as
# sign-off reads them.
proc block_libs {extracted budget} {
  if {![info exists ::block_views_extracted] && [info exists ::env($budget)] && $::env($budget) ne ""} {
    return $::env($budget)
  }
  return $::env($extracted)
}
set slow_block_libs $::env(BLOCK_LIB_SS)
if {[info exists ::setup_budget_view] && $::setup_budget_view} {
  set slow_block_libs [block_libs BLOCK_LIB_SS BLOCK_LIB_SS_BUDGET]
}
define_corners slow fast
foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES) $slow_block_libs] {
  read_liberty -corner slow $lib
}
set fast_block_libs [block_libs BLOCK_LIB_FF BLOCK_LIB_FF_BUDGET]
foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES) $fast_block_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(OPEN_STAGE).odb

set ::clock_tree_built $::env(OPEN_CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Electrical repair with the scan enable
# ----------------------------------------------------------------------------
# Where the flow holds the scan enable at 0 (SCAN_ENABLE_FREE = 0), the
# repair takes it for a constant and leaves its tree alone, and setup repair
# takes the tree's buffers out as buffers off every timed path. On T31 the
# clock tree stage had merged the tree's leaves into one BUFx2 with 38
# scan-enable loads, which sign-off read at 0.370 ns slew at SS on the
# routed top, against the limit of 0.32 ns. So the hold is lifted while the
# repair of limits runs, with an optional slew margin in percent for what
# routing adds, and the tree's buffers are kept out of the timing repairs.
proc repair_design_scan_enable_too {{slew_margin ""}} {
  set held [expr {!([info exists ::scan_enable_free] && $::scan_enable_free)}]
  if {$held} {
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  }
  if {$slew_margin ne "" && $slew_margin > 0} {
    repair_design -slew_margin $slew_margin
  } else {
    repair_design
  }
  if {$held} {
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  }
}

# The buffers of the scan enable's tree: from the port through every buffer
# that it feeds.
proc scan_enable_tree_buffers {} {
  set block [ord::get_db_block]
  set port_net [$block findNet $::env(SCAN_ENABLE)]
  set buffers {}
  set nets [list $port_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $buffers
}

# Marks the tree's buffers dont_touch for a timing repair, where the flow
# holds the scan enable, and gives back those that it marked.
proc hold_scan_enable_tree {} {
  set ::scan_enable_tree_held {}
  if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    return
  }
  foreach inst [scan_enable_tree_buffers] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::scan_enable_tree_held $inst
    }
  }
  puts "Scan enable tree: [llength $::scan_enable_tree_held] buffers kept out of timing repair"
}

proc free_scan_enable_tree {} {
  if {![info exists ::scan_enable_tree_held]} {
    return
  }
  foreach inst $::scan_enable_tree_held {
    $inst setDoNotTouch 0
  }
  set ::scan_enable_tree_held {}
}
