# ============================================================================
# abstract.tcl : block views of the placed bank for the top
# ============================================================================

set view $::env(ABSTRACT_VIEW)
set out $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME)
file mkdir $::env(RESULTS_DIR)/views

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/5_place.odb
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
# Timing view, one corner a session
# ----------------------------------------------------------------------------
# Two corners loaded together give the fast view the slow clock-to-output,
# and the constraints leave out the port drivers, which the model would
# otherwise add to every arc.
set libs [dict get [dict create slow $::env(SS_LIB_FILES) typical $::env(TT_LIB_FILES) \
                               fast $::env(FF_LIB_FILES)] $view]
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_place.odb
set ::port_drivers 0
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$view $out\_$view.lib
