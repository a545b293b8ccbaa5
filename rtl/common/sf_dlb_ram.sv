// ============================================================================
// sf_dlb_ram.sv : dirty-line buffer slice, 64 x 64 one read one write
// ============================================================================
module sf_dlb_ram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Each port's clock is open only in the cycles of an access on it.
  logic rclk;
  logic wclk;

  sf_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read),
    .test_en (test_en),
    .gclk    (rclk)
  );

  sf_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .test_en (test_en),
    .gclk    (wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
