// ============================================================================
// access_rates_tb.sv : memory port access counts of the bench
// ============================================================================
`timescale 1ns / 1ps

// Counts of one bank. An enable is sampled at the rising clk edge, which is
// the value that the clock gate has latched while clk was low. The edges of
// each gated clock are counted as well, and both counts must agree.
module access_rates_bank #(
  parameter int BANK = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] dir_enable,
  input logic [3:0] dir_clock,
  input logic       pet_read,
  input logic       pet_write,
  input logic       pet_rclk,
  input logic       pet_wclk,
  input logic [3:0] dlb_read,
  input logic [3:0] dlb_write,
  input logic [3:0] dlb_rclk,
  input logic [3:0] dlb_wclk
);

  // Port order: dir0 to dir3, PET read and write, DLB0 to DLB3 read and write
  localparam int PORTS = 14;

  logic [PORTS-1:0] enables;
  logic [PORTS-1:0] clocks;

  assign enables = {dlb_write[3], dlb_read[3], dlb_write[2], dlb_read[2],
                    dlb_write[1], dlb_read[1], dlb_write[0], dlb_read[0],
                    pet_write, pet_read, dir_enable};
  assign clocks  = {dlb_wclk[3], dlb_rclk[3], dlb_wclk[2], dlb_rclk[2],
                    dlb_wclk[1], dlb_rclk[1], dlb_wclk[0], dlb_rclk[0],
                    pet_wclk, pet_rclk, dir_clock};

  string names [PORTS] = '{"dir0_clk", "dir1_clk", "dir2_clk", "dir3_clk",
                           "pet_rclk", "pet_wclk",
                           "dlb0_rclk", "dlb0_wclk", "dlb1_rclk", "dlb1_wclk",
                           "dlb2_rclk", "dlb2_wclk", "dlb3_rclk", "dlb3_wclk"};

  // Window from the first edge with the port reset released
  logic    counting = 1'b0;
  longint  cycles   = 0;
  longint  unknown  = 0;
  longint  enabled [PORTS];
  longint  edges   [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      enabled[p] = 0;
      edges[p]   = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      counting = 1'b1;
    end
    if (counting) begin
      cycles++;
      for (int p = 0; p < PORTS; p++) begin
        if (enables[p] === 1'b1) begin
          enabled[p]++;
        end else if (enables[p] !== 1'b0) begin
          unknown++;
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_edge
    always @(posedge clocks[p]) begin
      if (counting || rst_n === 1'b1) begin
        edges[p]++;
      end
    end
  end

  final begin
    $display("ACCESS bank %0d cycles %0d unknown %0d", BANK, cycles, unknown);
    for (int p = 0; p < PORTS; p++) begin
      $display("ACCESS bank %0d port %s enabled %0d edges %0d", BANK, names[p], enabled[p], edges[p]);
    end
  end

endmodule

// Second top beside sf_tb, reaching each bank by hierarchical reference
module access_rates_tb;

  realtime released = 0;

  always @(posedge sf_tb.rst_n) begin
    if (released == 0) begin
      released = $realtime;
    end
  end

  final begin
    $display("ACCESS window from_ns %0.3f to_ns %0.3f", released, $realtime);
  end

`define ACCESS_BANK(b) \
  access_rates_bank #(.BANK(b)) u_bank``b ( \
    .clk        (sf_tb.clk), \
    .rst_n      (sf_tb.rst_n), \
    .dir_enable (sf_tb.dut.u_bank``b.u_lookup.ram_enable), \
    .dir_clock  ({sf_tb.dut.u_bank``b.u_lookup.g_dir[3].u_ram.gclk, \
                  sf_tb.dut.u_bank``b.u_lookup.g_dir[2].u_ram.gclk, \
                  sf_tb.dut.u_bank``b.u_lookup.g_dir[1].u_ram.gclk, \
                  sf_tb.dut.u_bank``b.u_lookup.g_dir[0].u_ram.gclk}), \
    .pet_read   (sf_tb.dut.u_bank``b.u_pet.u_ram.read), \
    .pet_write  (sf_tb.dut.u_bank``b.u_pet.u_ram.write), \
    .pet_rclk   (sf_tb.dut.u_bank``b.u_pet.u_ram.rclk), \
    .pet_wclk   (sf_tb.dut.u_bank``b.u_pet.u_ram.wclk), \
    .dlb_read   ({sf_tb.dut.u_bank``b.u_dlb.g_store[3].u_ram.read, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[2].u_ram.read, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[1].u_ram.read, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[0].u_ram.read}), \
    .dlb_write  ({sf_tb.dut.u_bank``b.u_dlb.g_store[3].u_ram.write, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[2].u_ram.write, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[1].u_ram.write, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[0].u_ram.write}), \
    .dlb_rclk   ({sf_tb.dut.u_bank``b.u_dlb.g_store[3].u_ram.rclk, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[2].u_ram.rclk, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[1].u_ram.rclk, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[0].u_ram.rclk}), \
    .dlb_wclk   ({sf_tb.dut.u_bank``b.u_dlb.g_store[3].u_ram.wclk, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[2].u_ram.wclk, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[1].u_ram.wclk, \
                  sf_tb.dut.u_bank``b.u_dlb.g_store[0].u_ram.wclk}) \
  );

  `ACCESS_BANK(0)
  `ACCESS_BANK(1)
  `ACCESS_BANK(2)
  `ACCESS_BANK(3)
  `ACCESS_BANK(4)
  `ACCESS_BANK(5)
  `ACCESS_BANK(6)
  `ACCESS_BANK(7)

`undef ACCESS_BANK

endmodule
