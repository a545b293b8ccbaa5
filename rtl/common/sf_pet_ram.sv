// ============================================================================
// sf_pet_ram.sv : pending-eviction mask and status store
// ============================================================================
module sf_pet_ram #(
  parameter int ENTRIES = 40
) (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [45:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [45:0] wdata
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

  if (ENTRIES <= 32) begin : g_small

    fakeregfile_32x46 u_macro (
      .rclk      (rclk),
      .ren_in    (read),
      .raddr_in  (raddr[4:0]),
      .rdata_out (rdata),
      .wclk      (wclk),
      .wen_in    (write),
      .waddr_in  (waddr[4:0]),
      .wdata_in  (wdata),
      .wmask_in  ({46{1'b1}})
    );

  end else begin : g_large

    // Upper 18 bits of each word are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] rdata_full;
    /* verilator lint_on UNUSEDSIGNAL */

    fakeregfile_64x64 u_macro (
      .rclk      (rclk),
      .ren_in    (read),
      .raddr_in  (raddr),
      .rdata_out (rdata_full),
      .wclk      (wclk),
      .wen_in    (write),
      .waddr_in  (waddr),
      .wdata_in  ({18'd0, wdata}),
      .wmask_in  ({64{1'b1}})
    );

    assign rdata = rdata_full[45:0];

  end

endmodule
