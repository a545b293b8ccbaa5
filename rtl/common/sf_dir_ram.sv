// ============================================================================
// sf_dir_ram.sv : directory word store, 256 x 128 single port
// ============================================================================
module sf_dir_ram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock is open only in the cycles that it is enabled.
  logic gclk;

  sf_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
