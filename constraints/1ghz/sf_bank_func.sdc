# ============================================================================
# sf_bank_func.sdc : bank partition, 1 GHz grade, functional mode
# ============================================================================
set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# Until the tree is built the clock is ideal. It gets the planned mean
# insertion, so that registers and port budgets count from the same instant.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 190 [get_clocks clk]
}

source [file join $constraints_dir .. sf_common.tcl]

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
# the cycle. The grade's budgets were set in two steps (the clocking
# document, section 9.3): a first pass gave each level 80% of its share of
# the 1,250 ps cycle, and each pin group's cycle was then split again from
# the grade's own flat design. The minimum delays are the least that the top
# delivers at FF in any placement, less 10 ps, and an output keeps 0 ps,
# since the top repairs those paths against the bank's exact timing view.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# budget_split.py func begin
# Written by flow/budget_split.py from make budgets on runs G-T3 and G-B2 (the flow's top SPEF, sign-off's bank SPEF)
set_input_delay  {*}$core_clock -max  555 [get_ports csr_addr]
set_input_delay  {*}$core_clock -min   50 [get_ports csr_addr]
set_input_delay  {*}$core_clock -max  505 [get_ports csr_valid]
set_input_delay  {*}$core_clock -min   40 [get_ports csr_valid]
set_input_delay  {*}$core_clock -max  550 [get_ports csr_wdata]
set_input_delay  {*}$core_clock -min   50 [get_ports csr_wdata]
set_input_delay  {*}$core_clock -max  555 [get_ports csr_write]
set_input_delay  {*}$core_clock -min   50 [get_ports csr_write]
set_input_delay  {*}$core_clock -max  720 [get_ports mrsp]
set_input_delay  {*}$core_clock -min  105 [get_ports mrsp]
set_input_delay  {*}$core_clock -max  755 [get_ports mrsp_data]
set_input_delay  {*}$core_clock -min   95 [get_ports mrsp_data]
set_input_delay  {*}$core_clock -max  615 [get_ports mrsp_valid]
set_input_delay  {*}$core_clock -min  110 [get_ports mrsp_valid]
set_input_delay  {*}$core_clock -max  750 [get_ports req]
set_input_delay  {*}$core_clock -min   45 [get_ports req]
set_input_delay  {*}$core_clock -max  725 [get_ports req_valid]
set_input_delay  {*}$core_clock -min   50 [get_ports req_valid]
set_input_delay  {*}$core_clock -max  500 [get_ports rst_n]
set_input_delay  {*}$core_clock -min  125 [get_ports rst_n]
set_input_delay  {*}$core_clock -max  795 [get_ports scan_in]
set_input_delay  {*}$core_clock -min   45 [get_ports scan_in]
set_input_delay  {*}$core_clock -max  490 [get_ports snp_credit]
set_input_delay  {*}$core_clock -min   50 [get_ports snp_credit]
set_input_delay  {*}$core_clock -max  485 [get_ports wb_done]
set_input_delay  {*}$core_clock -min   65 [get_ports wb_done]
set_input_delay  {*}$core_clock -max  545 [get_ports wb_grant]
set_input_delay  {*}$core_clock -min   95 [get_ports wb_grant]
set_output_delay {*}$core_clock -max  590 [get_ports csr_rdata]
set_output_delay {*}$core_clock -min    0 [get_ports csr_rdata]
set_output_delay {*}$core_clock -max  620 [get_ports csr_ready]
set_output_delay {*}$core_clock -min    0 [get_ports csr_ready]
set_output_delay {*}$core_clock -max  500 [get_ports dlb_low]
set_output_delay {*}$core_clock -min    0 [get_ports dlb_low]
set_output_delay {*}$core_clock -max  365 [get_ports err_fatal]
set_output_delay {*}$core_clock -min    0 [get_ports err_fatal]
set_output_delay {*}$core_clock -max  445 [get_ports err_proto]
set_output_delay {*}$core_clock -min    0 [get_ports err_proto]
set_output_delay {*}$core_clock -max  430 [get_ports init_done]
set_output_delay {*}$core_clock -min    0 [get_ports init_done]
set_output_delay {*}$core_clock -max  675 [get_ports rsp_data]
set_output_delay {*}$core_clock -min    0 [get_ports rsp_data]
set_output_delay {*}$core_clock -max  660 [get_ports rsp_valid]
set_output_delay {*}$core_clock -min    0 [get_ports rsp_valid]
set_output_delay {*}$core_clock -max  725 [get_ports scan_out]
set_output_delay {*}$core_clock -min    0 [get_ports scan_out]
set_output_delay {*}$core_clock -max  520 [get_ports snp]
set_output_delay {*}$core_clock -min    0 [get_ports snp]
set_output_delay {*}$core_clock -max  635 [get_ports snp_valid]
set_output_delay {*}$core_clock -min    0 [get_ports snp_valid]
set_output_delay {*}$core_clock -max  540 [get_ports wb_data]
set_output_delay {*}$core_clock -min    0 [get_ports wb_data]
set_output_delay {*}$core_clock -max  500 [get_ports wb_hdr]
set_output_delay {*}$core_clock -min    0 [get_ports wb_hdr]
set_output_delay {*}$core_clock -max  685 [get_ports wb_req]
set_output_delay {*}$core_clock -min    0 [get_ports wb_req]
set_output_delay {*}$core_clock -max  640 [get_ports wb_valid]
set_output_delay {*}$core_clock -min    0 [get_ports wb_valid]
# budget_split.py func end

if {$scan_enable_timed} {
    set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0   [get_ports scan_en]
}
