# ============================================================================
# flat_setup.tcl : both levels linked flat with their parasitics
# ============================================================================

proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL  input                    $what is missing ($path)"
    puts "FAIL  $::check_name"
    exit 1
  }
}

foreach {variable what} {
  FLAT_TOP_NETLIST   "top netlist"
  FLAT_BANK_NETLIST  "bank netlist"
  FLAT_TOP_SPEF_SLOW "top parasitics, slow corner"
  FLAT_TOP_SPEF_FAST "top parasitics, fast corner"
  FLAT_BANK_SPEF_SLOW "bank parasitics, slow corner"
  FLAT_BANK_SPEF_FAST "bank parasitics, fast corner"
  FLAT_SDC           "constraints"
} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  require_file $path $what
  set flat($variable) $path
}

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
# The macros have a typical view only, which serves both corners.
define_corners slow fast
foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $flat(FLAT_BANK_NETLIST)
read_verilog $flat(FLAT_TOP_NETLIST)
link_design sf_top

set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "sf_bank"} {
    lappend banks [get_full_name $cell]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  puts "FAIL  input                    [llength $banks] bank instances linked, 8 expected"
  puts "FAIL  $::check_name"
  exit 1
}

proc read_parasitics {} {
  foreach corner {slow fast} {
    set suffix [string toupper $corner]
    read_spef -corner $corner $::flat(FLAT_TOP_SPEF_$suffix)
    foreach bank $::banks {
      read_spef -corner $corner -path $bank $::flat(FLAT_BANK_SPEF_$suffix)
    }
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints are read on the extracted tree, so that the port budgets
# count from its mean arrival. Their port loads are timed only once the
# parasitics are read again.
set ::clock_tree_built 1
read_sdc $flat(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics
puts [format "NOTE  %-24s %s, %d banks of %s" netlists $flat(FLAT_TOP_NETLIST) [llength $banks] $flat(FLAT_BANK_NETLIST)]
puts [format "NOTE  %-24s top %s and %s, banks %s and %s" parasitics $flat(FLAT_TOP_SPEF_SLOW) \
        $flat(FLAT_TOP_SPEF_FAST) $flat(FLAT_BANK_SPEF_SLOW) $flat(FLAT_BANK_SPEF_FAST)]
puts [format "NOTE  %-24s %s" constraints $flat(FLAT_SDC)]
