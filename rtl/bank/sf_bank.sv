// ============================================================================
// sf_bank.sv : snoop filter bank partition
// ============================================================================
module sf_bank
  import sf_pkg::*;
#(
  parameter int PET_ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Request in, response out
  input  logic                  req_valid,
  input  logic [51:0]           req,
  output logic                  rsp_valid,
  output logic [47:0]           rsp_data,
  output logic                  init_done,

  // Snoop out, one credit a freed skid entry
  output logic                  snp_valid,
  output logic [70:0]           snp,
  input  logic                  snp_credit,

  // Mesh response in
  input  logic                  mrsp_valid,
  input  logic [12:0]           mrsp,
  input  logic [255:0]          mrsp_data,
  output logic                  dlb_low,

  // Writeback out
  output logic                  wb_req,
  input  logic                  wb_grant,
  output logic                  wb_valid,
  output logic [38:0]           wb_hdr,
  output logic [255:0]          wb_data,
  input  logic                  wb_done,

  // Register access
  input  logic                  csr_valid,
  input  logic                  csr_write,
  input  logic [3:0]            csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_ready,
  output logic [31:0]           csr_rdata,
  output logic                  err_fatal,
  output logic                  err_proto,

  // Scan
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

endmodule
