# ============================================================================
# sf_top_func.sdc : snoop filter top, wide derivative, functional mode
# ============================================================================
set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]

# axi_clk is clk divided by two in the chip's clock controller and rises with
# every second clk edge. Both clocks start at 0, so the crossings between them
# are timed as ordinary one-cycle paths and carry no exception.
create_clock -name axi_clk -period 2500 [get_ports axi_clk]

# Until the tree is built the clocks are ideal. They get the planned mean
# insertion, so that registers and port budgets count from the same instant.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 450 [get_clocks {clk axi_clk}]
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

# LLC tag pipeline
set tag_inputs  [get_ports {tp_req_valid tp_req_data}]
set tag_outputs [get_ports {tp_req_credit tp_rsp_valid tp_rsp_data}]
set_input_delay  {*}$core_clock -max 810 $tag_inputs
set_input_delay  {*}$core_clock -min 0   $tag_inputs
set_output_delay {*}$core_clock -max 810 $tag_outputs
set_output_delay {*}$core_clock -min 0   $tag_outputs

# Mesh stop
set mesh_inputs  [get_ports {mesh_snp_credit mesh_rsp_valid mesh_rsp_hdr mesh_rsp_data}]
set mesh_outputs [get_ports {mesh_snp_valid mesh_snp_data mesh_rsp_credit}]
set_input_delay  {*}$core_clock -max 680 $mesh_inputs
set_input_delay  {*}$core_clock -min 0   $mesh_inputs
set_output_delay {*}$core_clock -max 680 $mesh_outputs
set_output_delay {*}$core_clock -min 0   $mesh_outputs

# Home agent
set home_inputs  [get_ports {ha_wb_ready}]
set home_outputs [get_ports {ha_wb_valid ha_wb_hdr ha_wb_data}]
set_input_delay  {*}$core_clock -max 560 $home_inputs
set_input_delay  {*}$core_clock -min 0   $home_inputs
set_output_delay {*}$core_clock -max 560 $home_outputs
set_output_delay {*}$core_clock -min 0   $home_outputs

# Core reset, slice strap and scan data
set core_inputs  [concat [get_ports {rst_n slice_id}] $own_scan_inputs]
set core_outputs [get_ports {scan_out}]
set_input_delay  {*}$core_clock -max 625 [concat $core_inputs $bank_scan_inputs]
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_input_delay  {*}$core_clock -min $bank_scan_min $bank_scan_inputs
set_output_delay {*}$core_clock -max 625 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

if {$scan_enable_timed} {
    set_input_delay {*}$core_clock -max 625 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# AXI4-Lite slave, in axi_clk
# ----------------------------------------------------------------------------
set axi_inputs [get_ports {
    axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready
    axi_arvalid axi_araddr axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid
    axi_rdata axi_rresp axi_irq
}]
set_input_delay  {*}$axi_clock -max 1000 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

set_input_delay  {*}$axi_clock -max 1250 [get_ports rst_axi_n]
set_input_delay  {*}$axi_clock -min 0 [get_ports rst_axi_n]
