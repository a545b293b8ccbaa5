// ============================================================================
// sf_top.sv : back-invalidation snoop filter of one LLC slice
// ============================================================================
module sf_top
  import sf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         rst_axi_n,
  input  logic [3:0]   slice_id,

  // LLC tag pipeline
  input  logic         tp_req_valid,
  input  logic [71:0]  tp_req_data,
  output logic [7:0]   tp_req_credit,
  output logic         tp_rsp_valid,
  output logic [47:0]  tp_rsp_data,

  // Mesh stop
  output logic         mesh_snp_valid,
  output logic [79:0]  mesh_snp_data,
  input  logic         mesh_snp_credit,
  input  logic         mesh_rsp_valid,
  input  logic [15:0]  mesh_rsp_hdr,
  input  logic [255:0] mesh_rsp_data,
  output logic         mesh_rsp_credit,

  // Home agent
  output logic         ha_wb_valid,
  output logic [47:0]  ha_wb_hdr,
  output logic [255:0] ha_wb_data,
  input  logic         ha_wb_ready,

  // AXI4-Lite slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq,

  // Scan
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

endmodule
