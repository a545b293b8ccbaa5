# ============================================================================
# sf_bank_shift.sdc : bank partition, wide derivative, scan shift mode
# ============================================================================
set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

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
# Shift holds scan_en high for the whole pattern load and unload, which also
# opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets, half the shift cycle
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Scan chains pass the top from its scan ports, whose own budget is half
# the cycle, so the bank's figures give the top 1,000 ps more for the
# feedthrough (the clocking document, 4.2).
set_input_delay  {*}$core_clock -max 6000 [get_ports scan_in]
set_output_delay {*}$core_clock -max 6000 [get_ports scan_out]

# Functional ports
set bank_inputs [get_ports {
    rst_n req_valid req snp_credit mrsp_valid mrsp mrsp_data wb_grant wb_done
    csr_valid csr_write csr_addr csr_wdata
}]
set bank_outputs [get_ports {
    rsp_valid rsp_data init_done snp_valid snp dlb_low wb_req wb_valid wb_hdr
    wb_data csr_ready csr_rdata err_fatal err_proto
}]
set_input_delay  {*}$core_clock -max 5000 $bank_inputs
set_output_delay {*}$core_clock -max 5000 $bank_outputs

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
