# ============================================================================
# sf_top_shift.sdc : snoop filter top, wide derivative, scan shift mode
# ============================================================================
set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports with the same 100 MHz shift clock, in
# phase, so a chain step between the two domains is timed over one cycle.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Until the tree is built the clocks are ideal. They get the planned mean
# insertion, so that registers and port budgets count from the same instant.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 450 [get_clocks {clk axi_clk}]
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

# Every input has a minimum delay of 0. A flow run may set port_hold_margin
# to pad the 32 scan inputs of the banks' chains beyond it, because the
# flat design reads them up to 2 ps worse than the bank's timing view does
# (the clocking document, section 5).
set bank_scan_min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]
set bank_scan_names {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend bank_scan_names [format {scan_in[%d]} $chain]
}
set bank_scan_inputs [get_ports $bank_scan_names]
set own_scan_inputs [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set core_clock [own_mean_arrival clk]
set axi_clock  [own_mean_arrival axi_clk]

# Scan chains
set_input_delay  {*}$core_clock -max 5000 [get_ports scan_in]
set_input_delay  {*}$core_clock -min 0    $own_scan_inputs
set_input_delay  {*}$core_clock -min $bank_scan_min $bank_scan_inputs
set_output_delay {*}$core_clock -max 5000 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0    [get_ports scan_out]

# Core ports
set core_inputs [get_ports {
    rst_n slice_id tp_req_valid tp_req_data mesh_snp_credit mesh_rsp_valid
    mesh_rsp_hdr mesh_rsp_data ha_wb_ready
}]
set core_outputs [get_ports {
    tp_req_credit tp_rsp_valid tp_rsp_data mesh_snp_valid mesh_snp_data
    mesh_rsp_credit ha_wb_valid ha_wb_hdr ha_wb_data
}]
set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# AXI4-Lite ports
set axi_inputs [get_ports {
    rst_axi_n axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb
    axi_bready axi_arvalid axi_araddr axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid
    axi_rdata axi_rresp axi_irq
}]
set_input_delay  {*}$axi_clock -max 5000 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 5000 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs
