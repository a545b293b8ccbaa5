// ============================================================================
// sf_rst.sv : reset pipelines of the core and AXI domains
// ============================================================================
module sf_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic rst_axi_n,
  output logic rst_early_n,
  output logic rst_core_n,
  output logic rst_axi_sync_n
);

  logic axi_early_n;

  // ------------------------------------------------------------------------
  // Core domain, two stages
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_early_n <= rst_n;
    rst_core_n  <= rst_early_n;
  end

  // ------------------------------------------------------------------------
  // AXI domain, two stages
  // ------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    axi_early_n    <= rst_axi_n;
    rst_axi_sync_n <= axi_early_n;
  end

endmodule
