# ============================================================================
# sf_bank_shift.sdc : bank partition, scan shift mode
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

source $constraints_dir/sf_common.tcl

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

# Scan chains
set_input_delay  {*}$core_clock -max 5000 [get_ports scan_in]
set_input_delay  {*}$core_clock -min 0    [get_ports scan_in]
set_output_delay {*}$core_clock -max 5000 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0    [get_ports scan_out]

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
set_input_delay  {*}$core_clock -min 0    $bank_inputs
set_output_delay {*}$core_clock -max 5000 $bank_outputs
set_output_delay {*}$core_clock -min 0    $bank_outputs
