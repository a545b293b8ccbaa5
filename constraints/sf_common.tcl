# ============================================================================
# sf_common.tcl : units, clock margins, derates and port loading
# ============================================================================

# Units
# Values in these files are in ps and fF, the units of the ASAP7 cell
# libraries. The timer warns here when its first library was a macro view,
# which is in ns and pF and would scale every value below by 1,000.
set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% at every corner.
# A macro whose library the session has not loaded is passed over.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -early 0.90 -cell_delay $macro_cells
        set_timing_derate -late  1.10 -cell_delay $macro_cells
    }
}

# ----------------------------------------------------------------------------
# Port loading
# ----------------------------------------------------------------------------
# Timing views are written with port_drivers set to 0, because the view
# generator would otherwise count the clock port's driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
