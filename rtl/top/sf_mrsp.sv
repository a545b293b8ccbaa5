// ============================================================================
// sf_mrsp.sv : mesh response input, bank broadcast and credits
// ============================================================================
module sf_mrsp
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_core_n,

  // Mesh stop
  input  logic                 mesh_rsp_valid,
  input  logic [15:0]          mesh_rsp_hdr,
  input  logic [255:0]         mesh_rsp_data,
  output logic                 mesh_rsp_credit,

  // Broadcast to the banks
  output logic [NUM_BANKS-1:0] mrsp_valid,
  output bank_mrsp_t           mrsp,
  output logic [255:0]         mrsp_data,
  input  logic                 dlb_low
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  logic        flit_valid;
  logic [15:0] flit_hdr;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= mesh_rsp_valid & rst_n;
    end
  end

  always_ff @(posedge clk) begin
    flit_hdr  <= mesh_rsp_hdr;
    mrsp_data <= mesh_rsp_data;
  end

  // ------------------------------------------------------------------------
  // Bank decode
  // ------------------------------------------------------------------------
  assign mrsp = flit_hdr[15:3];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_decode
    assign mrsp_valid[b] = flit_valid & (flit_hdr[2:0] == 3'(b));
  end

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------
  // The count starts at the full credit, so the initial credits leave by the
  // same path as those of consumed flits.
  logic [3:0] owed;
  logic       send;

  assign send = (owed != 4'd0) & ~dlb_low;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      owed            <= 4'(MESH_RSP_CREDITS);
      mesh_rsp_credit <= 1'b0;
    end else begin
      owed            <= owed + 4'(flit_valid) - 4'(send);
      mesh_rsp_credit <= send & rst_n;
    end
  end

endmodule
