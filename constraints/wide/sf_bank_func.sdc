# ============================================================================
# sf_bank_func.sdc : bank partition, wide derivative, functional mode
# ============================================================================
set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]

# Until the tree is built the clock is ideal. It gets the planned mean
# insertion, so that registers and port budgets count from the same instant.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 190 [get_clocks clk]
}

source [file join $constraints_dir .. sf_common.tcl]

# The derivative's directory macro has a typical view only, as the other
# SRAM macros, and gets their 10% at every corner.
set macro_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late  1.10 -cell_delay $macro_cells
}

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# scan_en is held low outside test, which takes the shift paths out of this
# mode. A flow run may set scan_enable_free to 1 to time them in the same pass
# for hold repair.
set scan_enable_timed [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_timed} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
# One set of budgets serves all eight placements, since each counts from the
# mean arrival at the bank's own registers. The figure is the top's share of
# the cycle.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Request from the issue register and response to the output register, both
# at the west end of the spine. The derivative's spine is about 130 um
# longer, so the east-end banks' request and response pins are about 130 um
# farther from the front end, some 40 ps at SS: the first pass gives the top
# 40 ps more of the cycle than release 1.3 (the clocking document, section
# on the wide derivative's budgets).
set spine_inputs  [get_ports {req_valid req}]
set spine_outputs [get_ports {rsp_valid rsp_data}]
set_input_delay  {*}$core_clock -max 1040 $spine_inputs
set_output_delay {*}$core_clock -max 1040 $spine_outputs

# Buses to the column's station and to the mesh response and writeback units
# at the spine centre
set local_inputs [get_ports {
    rst_n snp_credit wb_grant wb_done csr_valid csr_write csr_addr csr_wdata
}]
set local_outputs [get_ports {
    init_done snp dlb_low wb_hdr wb_data err_fatal err_proto
}]
set_input_delay  {*}$core_clock -max 625 $local_inputs
set_output_delay {*}$core_clock -max 625 $local_outputs

# The mesh response, broadcast from the spine centre to all eight banks, the
# outputs that the top gathers there from all eight, and the scan chains,
# which pass the top from its scan ports, run further in the top than the
# 625 ps share allows. The bank registers each at its pin, so these figures
# split what is left of the cycle evenly between the two sides (the clocking
# document, 4.2).
set_input_delay  {*}$core_clock -max 800 [get_ports mrsp_valid]
set_input_delay  {*}$core_clock -max 925 [get_ports mrsp]
set_input_delay  {*}$core_clock -max 950 [get_ports mrsp_data]
set_input_delay  {*}$core_clock -max 975 [get_ports scan_in]
set_output_delay {*}$core_clock -max 775 [get_ports csr_rdata]
set_output_delay {*}$core_clock -max 800 [get_ports wb_valid]
set_output_delay {*}$core_clock -max 825 [get_ports scan_out]
set_output_delay {*}$core_clock -max 850 [get_ports {csr_ready snp_valid wb_req}]

# ----------------------------------------------------------------------------
# Minimum delays, from the flat design at FF
# ----------------------------------------------------------------------------
# Each figure is the least that the top delivers at the pin in any of the
# eight placements, in the bank's own reckoning, less 10 ps (the clocking
# document, section 4.3). An output whose top capture register lies later
# than the bank's mean keeps 0 ps, since the top repairs those paths once
# against the bank's exact timing view.
set input_minimum {
    req_valid      50
    req            45
    rst_n         125
    snp_credit     50
    mrsp_valid    110
    mrsp          105
    mrsp_data      95
    wb_grant       95
    wb_done        65
    csr_valid      40
    csr_write      50
    csr_addr       50
    csr_wdata      50
    scan_in        45
}
set output_minimum {
    rsp_valid       0
    rsp_data        0
    init_done       0
    snp_valid       0
    snp             0
    dlb_low         0
    wb_req          0
    wb_valid        0
    wb_hdr          0
    wb_data         0
    csr_ready       0
    csr_rdata       0
    err_fatal       0
    err_proto       0
    scan_out        0
}
foreach {port value} $input_minimum {
    set_input_delay {*}$core_clock -min $value [get_ports $port]
}
foreach {port value} $output_minimum {
    set_output_delay {*}$core_clock -min $value [get_ports $port]
}

if {$scan_enable_timed} {
    set_input_delay {*}$core_clock -max 625 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0   [get_ports scan_en]
}
