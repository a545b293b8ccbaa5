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
# The same as in func mode, because the top's paths into the bank are the
# same in both modes (the clocking document, section 10.2).
# budget_split.py shift begin
# Written by flow/budget_split.py from make budgets on runs W-T5 and W-B4 (sign-off's SPEF of both levels) for err_fatal and mrsp_data, and on runs W-T3 and W-B2 for the other groups
set_input_delay  {*}$core_clock -min    0 [get_ports csr_addr]
set_input_delay  {*}$core_clock -min    0 [get_ports csr_valid]
set_input_delay  {*}$core_clock -min    5 [get_ports csr_wdata]
set_input_delay  {*}$core_clock -min    0 [get_ports csr_write]
set_input_delay  {*}$core_clock -min   15 [get_ports mrsp]
set_input_delay  {*}$core_clock -min   50 [get_ports mrsp_data]
set_input_delay  {*}$core_clock -min    0 [get_ports mrsp_valid]
set_input_delay  {*}$core_clock -min   40 [get_ports req]
set_input_delay  {*}$core_clock -min   25 [get_ports req_valid]
set_input_delay  {*}$core_clock -min    0 [get_ports rst_n]
set_input_delay  {*}$core_clock -min   30 [get_ports scan_in]
set_input_delay  {*}$core_clock -min    0 [get_ports snp_credit]
set_input_delay  {*}$core_clock -min   10 [get_ports wb_done]
set_input_delay  {*}$core_clock -min   10 [get_ports wb_grant]
set_output_delay {*}$core_clock -min    0 [get_ports csr_rdata]
set_output_delay {*}$core_clock -min    0 [get_ports csr_ready]
set_output_delay {*}$core_clock -min    0 [get_ports dlb_low]
set_output_delay {*}$core_clock -min    0 [get_ports err_fatal]
set_output_delay {*}$core_clock -min    0 [get_ports err_proto]
set_output_delay {*}$core_clock -min    0 [get_ports init_done]
set_output_delay {*}$core_clock -min    0 [get_ports rsp_data]
set_output_delay {*}$core_clock -min    0 [get_ports rsp_valid]
set_output_delay {*}$core_clock -min    0 [get_ports scan_out]
set_output_delay {*}$core_clock -min    0 [get_ports snp]
set_output_delay {*}$core_clock -min    0 [get_ports snp_valid]
set_output_delay {*}$core_clock -min    0 [get_ports wb_data]
set_output_delay {*}$core_clock -min    0 [get_ports wb_hdr]
set_output_delay {*}$core_clock -min    0 [get_ports wb_req]
set_output_delay {*}$core_clock -min    0 [get_ports wb_valid]
# budget_split.py shift end
