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
# the cycle. The derivative's budgets were set in two steps (the clocking
# document, section 10.2): a first pass took release 1.3's budgets with the
# request and response groups 40 ps tighter for the longer spine, and each
# pin group's cycle was then split again from the derivative's own flat
# design, once on its first layouts and once more after the first split
# had taken the top's hold padding off the mesh response. A minimum input delay is the least that the top delivers at FF in
# any placement, less 10 ps, or the least at which the bank alone keeps
# 10 ps of hold, whichever is lower, so that the top pads an input only as
# far as the bank needs. An output keeps 0 ps, since the top repairs those
# paths against the bank's exact timing view.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# budget_split.py func begin
# Written by flow/budget_split.py from make budgets on runs W-T5 and W-B4 (sign-off's SPEF of both levels) for err_fatal and mrsp_data, and on runs W-T3 and W-B2 for the other groups
set_input_delay  {*}$core_clock -max  625 [get_ports csr_addr]
set_input_delay  {*}$core_clock -min    0 [get_ports csr_addr]
set_input_delay  {*}$core_clock -max  670 [get_ports csr_valid]
set_input_delay  {*}$core_clock -min    0 [get_ports csr_valid]
set_input_delay  {*}$core_clock -max  635 [get_ports csr_wdata]
set_input_delay  {*}$core_clock -min    5 [get_ports csr_wdata]
set_input_delay  {*}$core_clock -max  625 [get_ports csr_write]
set_input_delay  {*}$core_clock -min    0 [get_ports csr_write]
set_input_delay  {*}$core_clock -max  905 [get_ports mrsp]
set_input_delay  {*}$core_clock -min   15 [get_ports mrsp]
set_input_delay  {*}$core_clock -max  925 [get_ports mrsp_data]
set_input_delay  {*}$core_clock -min   50 [get_ports mrsp_data]
set_input_delay  {*}$core_clock -max  855 [get_ports mrsp_valid]
set_input_delay  {*}$core_clock -min    0 [get_ports mrsp_valid]
set_input_delay  {*}$core_clock -max  975 [get_ports req]
set_input_delay  {*}$core_clock -min   40 [get_ports req]
set_input_delay  {*}$core_clock -max  980 [get_ports req_valid]
set_input_delay  {*}$core_clock -min   25 [get_ports req_valid]
set_input_delay  {*}$core_clock -max  670 [get_ports rst_n]
set_input_delay  {*}$core_clock -min    0 [get_ports rst_n]
set_input_delay  {*}$core_clock -max  975 [get_ports scan_in]
set_input_delay  {*}$core_clock -min   30 [get_ports scan_in]
set_input_delay  {*}$core_clock -max  530 [get_ports snp_credit]
set_input_delay  {*}$core_clock -min    0 [get_ports snp_credit]
set_input_delay  {*}$core_clock -max  735 [get_ports wb_done]
set_input_delay  {*}$core_clock -min   10 [get_ports wb_done]
set_input_delay  {*}$core_clock -max  750 [get_ports wb_grant]
set_input_delay  {*}$core_clock -min   10 [get_ports wb_grant]
set_output_delay {*}$core_clock -max  785 [get_ports csr_rdata]
set_output_delay {*}$core_clock -min    0 [get_ports csr_rdata]
set_output_delay {*}$core_clock -max  820 [get_ports csr_ready]
set_output_delay {*}$core_clock -min    0 [get_ports csr_ready]
set_output_delay {*}$core_clock -max  585 [get_ports dlb_low]
set_output_delay {*}$core_clock -min    0 [get_ports dlb_low]
set_output_delay {*}$core_clock -max  755 [get_ports err_fatal]
set_output_delay {*}$core_clock -min    0 [get_ports err_fatal]
set_output_delay {*}$core_clock -max  530 [get_ports err_proto]
set_output_delay {*}$core_clock -min    0 [get_ports err_proto]
set_output_delay {*}$core_clock -max  605 [get_ports init_done]
set_output_delay {*}$core_clock -min    0 [get_ports init_done]
set_output_delay {*}$core_clock -max  835 [get_ports rsp_data]
set_output_delay {*}$core_clock -min    0 [get_ports rsp_data]
set_output_delay {*}$core_clock -max  845 [get_ports rsp_valid]
set_output_delay {*}$core_clock -min    0 [get_ports rsp_valid]
set_output_delay {*}$core_clock -max  885 [get_ports scan_out]
set_output_delay {*}$core_clock -min    0 [get_ports scan_out]
set_output_delay {*}$core_clock -max  710 [get_ports snp]
set_output_delay {*}$core_clock -min    0 [get_ports snp]
set_output_delay {*}$core_clock -max  850 [get_ports snp_valid]
set_output_delay {*}$core_clock -min    0 [get_ports snp_valid]
set_output_delay {*}$core_clock -max  660 [get_ports wb_data]
set_output_delay {*}$core_clock -min    0 [get_ports wb_data]
set_output_delay {*}$core_clock -max  715 [get_ports wb_hdr]
set_output_delay {*}$core_clock -min    0 [get_ports wb_hdr]
set_output_delay {*}$core_clock -max  865 [get_ports wb_req]
set_output_delay {*}$core_clock -min    0 [get_ports wb_req]
set_output_delay {*}$core_clock -max  890 [get_ports wb_valid]
set_output_delay {*}$core_clock -min    0 [get_ports wb_valid]
# budget_split.py func end

if {$scan_enable_timed} {
    set_input_delay {*}$core_clock -max 625 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0   [get_ports scan_en]
}
