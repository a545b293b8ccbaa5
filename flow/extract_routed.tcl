# ============================================================================
# extract_routed.tcl : routed parasitics from the open extractor
# ============================================================================
# The router's own extraction read wires 8 to 15% heavier than the open
# extractor that sign-off runs, with its coupling split off differently, and
# no option of it gave sign-off's figures (clocking document, section 6).
# So every routed stage writes its layout as DEF, has the open tool extract
# it by flow/extract.tcl with sign-off's rules, model and cut resistances,
# and reads the SPEF back at both corners. With the same SPEF the router's
# timer read the top's worst slacks of sign-off within 0.1 ps (T23); it reads
# the bank's output ports, against their reference pin, 23 to 25 ps lower
# (clocking document, section 6.2).

# $def: routed layout, written here unless it exists; $spef: result
proc extract_routed {def spef} {
  if {![file exists $def]} {
    write_def $def
  }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set log [file rootname $spef]_extract.log
  if {[catch {exec {*}$::env(EXTRACTOR) -exit -no_splash -threads 1 -log $log flow/extract.tcl > /dev/null} message]} {
    error "extraction of $def failed: $message (see $log)"
  }
  set text [read [set file [open $log r]]]
  close $file
  if {[regexp -line {^(\[ERROR.*|Error:.*)$} $text -> line] || ![file exists $spef]} {
    error "extraction of $def failed: [expr {[info exists line] ? $line : "no SPEF"}] (see $log)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # The port budgets count from the register nearest the mean clock arrival,
  # which the constraints choose when they are read. Read before the routed
  # parasitics, the top's choice at FF lay 7.2 ps later than the one that
  # sign-off makes on the routed layout (T33: u_wb_gather.fifo_data[370] at
  # 260.4 ps against u_station2.snp_slot[83] at 252.9 ps), so the flow read
  # the mesh response inputs' hold at +2.1 ps and sign-off at -5.4 ps. The
  # constraints are read again here, on the routed parasitics, as sign-off
  # reads them; the flow's own settings of them stay in their globals.
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
