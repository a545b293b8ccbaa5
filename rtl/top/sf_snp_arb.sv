// ============================================================================
// sf_snp_arb.sv : snoop grant, mesh snoop credits and output
// ============================================================================
module sf_snp_arb
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_core_n,
  input  logic [3:0]                slice_id,

  // Skid queues
  input  logic [NUM_BANKS-1:0][1:0] snp_count,
  output logic [NUM_BANKS-1:0]      snp_grant,
  input  bank_snp_t                 snp_west,
  input  bank_snp_t                 snp_east,

  // Mesh stop
  output logic                      mesh_snp_valid,
  output logic [79:0]               mesh_snp_data,
  input  logic                      mesh_snp_credit
);

  localparam int RESET_STAGES = 2;
  localparam int CREDIT_BITS  = 8;

  // ------------------------------------------------------------------------
  // Credit delay
  // ------------------------------------------------------------------------
  // The mesh stop may return credits in the first cycle after rst_n rises,
  // while the counter is still held by the reset pipeline. Delaying the
  // credit by as many unreset stages as that pipeline keeps every one.
  logic [RESET_STAGES-1:0] credit_delay;

  always_ff @(posedge clk) begin
    credit_delay <= {credit_delay[RESET_STAGES-2:0], mesh_snp_credit};
  end

  // ------------------------------------------------------------------------
  // Grant (first stage)
  // ------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits;
  logic [2:0]             last_bank;
  logic [NUM_BANKS-1:0]   request;
  logic [NUM_BANKS-1:0]   above_last;
  logic [NUM_BANKS-1:0]   upper;
  logic [NUM_BANKS-1:0]   candidates;
  logic [NUM_BANKS-1:0]   grant;
  logic [2:0]             grant_index;

  // A queue granted in the last cycle still shows its entry until the
  // station pops it at the end of this cycle.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_request
    assign request[b] = (credits != '0)
                      & ((snp_count[b] > 2'd1) | ((snp_count[b] == 2'd1) & ~snp_grant[b]));
  end

  assign above_last = ~((NUM_BANKS'(2) << last_bank) - NUM_BANKS'(1));
  assign upper      = request & above_last;
  assign candidates = (upper != '0) ? upper : request;
  assign grant      = candidates & (~candidates + NUM_BANKS'(1));

  always_comb begin
    grant_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        grant_index = grant_index | 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      snp_grant <= '0;
      last_bank <= 3'(NUM_BANKS - 1);
      credits   <= '0;
    end else begin
      snp_grant <= grant;
      if (grant != '0) begin
        last_bank <= grant_index;
      end
      credits <= credits + CREDIT_BITS'(credit_delay[RESET_STAGES-1]) - CREDIT_BITS'(grant != '0);
    end
  end

  // ------------------------------------------------------------------------
  // Output register (second stage)
  // ------------------------------------------------------------------------
  bank_snp_t  snoop;
  logic [2:0] bank;

  assign snoop = snp_west | snp_east;

  always_comb begin
    bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (snp_grant[b]) begin
        bank = bank | 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      mesh_snp_valid <= 1'b0;
    end else begin
      mesh_snp_valid <= (snp_grant != '0) & rst_n;
    end
  end

  always_ff @(posedge clk) begin
    mesh_snp_data[79:2] <= {snoop.line, bank, slice_id, snoop.mask, snoop.entry};
  end

  // Back-invalidate is the only opcode this block sends
  assign mesh_snp_data[1:0] = 2'b01;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Checks start after four cycles of reset. A random start can leave a
  // short pulse in the reset pipeline that resets this block but not the
  // blocks that drive it, and only a reset from the port lasts four cycles.
  logic [3:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '1;
    reset_seen    = 1'b0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_core_n};
    if (reset_history == 4'd0) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || (rst_n && rst_core_n) !== 1'b1)
                   !(credit_delay[RESET_STAGES-1] && credits == '1));
`endif

endmodule
