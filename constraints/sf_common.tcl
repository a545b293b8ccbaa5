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
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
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

# ----------------------------------------------------------------------------
# Reference of the top's port budgets
# ----------------------------------------------------------------------------
# The top's budgets count from the mean of its own registers, which is what
# sign-off and the flow see with the banks as hardened blocks. With the banks
# linked as netlists, the helper's mean also takes in their 34,696 flops,
# which settle about 13.5 ps earlier at FF, and its reference pin moves into a
# bank. Here the reference is chosen among the top's own registers instead.
proc own_mean_arrival {clock} {
    set blocks [get_cells -quiet -filter "ref_name == sf_bank" *]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built ||
        ![llength $blocks] || ![get_property [lindex $blocks 0] is_hierarchical]} {
        return [at_mean_arrival $clock]
    }
    set skipped [lmap block $blocks {get_full_name $block}]
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} {
            set_propagated_clock $other
        }
    }

    # Mid arrival of every own register at each corner
    set corners [lmap scene [sta::scenes] {$scene name}]
    set head "([get_name [get_clocks $clock]] ^) r "
    set found [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $skipped} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        foreach corner $corners {
            with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                dict set found $name $corner [expr {($early + $late) / 2}]
            }
        }
    }
    if {![dict size $found]} {
        return [at_mean_arrival $clock]
    }

    # Register nearest the mean at every corner
    set means [dict create]
    foreach corner $corners {
        set times [lmap {name times} $found {dict get $times $corner}]
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set ranked {}
    dict for {name times} $found {
        set off 0.0
        dict for {corner time} $times {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off $name]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    return [list -clock $clock -reference_pin [get_pins $nearest]]
}
