// ============================================================================
// sf_wb_gather.sv : writeback grant, beat buffer and home agent port
// ============================================================================
module sf_wb_gather
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_core_n,
  input  logic [3:0]           slice_id,

  // Banks
  input  logic [NUM_BANKS-1:0] wb_req,
  output logic [NUM_BANKS-1:0] wb_grant,
  output logic [NUM_BANKS-1:0] wb_done,
  input  logic                 wb_valid_west,
  input  bank_wb_t             wb_hdr_west,
  input  logic [255:0]         wb_data_west,
  input  logic                 wb_valid_east,
  input  bank_wb_t             wb_hdr_east,
  input  logic [255:0]         wb_data_east,

  // Home agent
  output logic                 ha_wb_valid,
  output logic [47:0]          ha_wb_hdr,
  output logic [255:0]         ha_wb_data,
  input  logic                 ha_wb_ready
);

  // ------------------------------------------------------------------------
  // Incoming beat
  // ------------------------------------------------------------------------
  logic         beat_valid;
  bank_wb_t     beat_hdr;
  logic [45:0]  beat_header;
  logic [255:0] beat_data;
  logic [2:0]   owner;

  assign beat_valid  = wb_valid_west | wb_valid_east;
  assign beat_hdr    = wb_hdr_west | wb_hdr_east;
  assign beat_data   = wb_data_west | wb_data_east;
  assign beat_header = {beat_hdr.beat, beat_hdr.core, beat_hdr.line, owner, slice_id};

  // ------------------------------------------------------------------------
  // Beat buffer, two entries ahead of the port register
  // ------------------------------------------------------------------------
  logic [1:0]        fifo_count;
  logic [1:0][45:0]  fifo_hdr;
  logic [1:0][255:0] fifo_data;
  logic              port_free;
  logic              fifo_push;
  logic              fifo_pop;
  logic              fifo_fill_first;

  assign port_free       = ~ha_wb_valid | ha_wb_ready;
  assign fifo_pop        = port_free & (fifo_count != 2'd0);
  assign fifo_push       = beat_valid & ~(port_free & (fifo_count == 2'd0));
  assign fifo_fill_first = (fifo_count == 2'd0) | ((fifo_count == 2'd1) & fifo_pop);

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo_hdr[0]  <= fifo_hdr[1];
      fifo_data[0] <= fifo_data[1];
    end
    if (fifo_push) begin
      if (fifo_fill_first) begin
        fifo_hdr[0]  <= beat_header;
        fifo_data[0] <= beat_data;
      end else begin
        fifo_hdr[1]  <= beat_header;
        fifo_data[1] <= beat_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------------
  logic last_beat_taken;

  assign last_beat_taken = ha_wb_valid & ha_wb_ready & ha_wb_hdr[45];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ha_wb_valid <= 1'b0;
      fifo_count  <= '0;
    end else begin
      if (!rst_n) begin
        ha_wb_valid <= 1'b0;
      end else if (port_free) begin
        ha_wb_valid <= (fifo_count != 2'd0) | beat_valid;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // Idle cycles load the quiet spine bus, so the port holds zero until the
  // first beat.
  always_ff @(posedge clk) begin
    if (port_free) begin
      ha_wb_hdr[45:0] <= (fifo_count != 2'd0) ? fifo_hdr[0] : beat_header;
      ha_wb_data      <= (fifo_count != 2'd0) ? fifo_data[0] : beat_data;
    end
  end

  // Reserved for partial-line writebacks
  assign ha_wb_hdr[47:46] = 2'b00;

  // ------------------------------------------------------------------------
  // Grant, one line at a time
  // ------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] granted;
  logic [1:0]           expect_beats;
  logic [2:0]           last_bank;
  logic [NUM_BANKS-1:0] request;
  logic [NUM_BANKS-1:0] above_last;
  logic [NUM_BANKS-1:0] upper;
  logic [NUM_BANKS-1:0] candidates;
  logic [NUM_BANKS-1:0] grant;
  logic [2:0]           grant_index;
  logic                 room;

  // Both beats of the next line must fit behind whatever is still buffered,
  // because the banks cannot be stalled.
  assign room    = (expect_beats == 2'd0) & ((2'(ha_wb_valid) + fifo_count) <= 2'd1);
  assign request = wb_req & ~granted & {NUM_BANKS{room}};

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
      wb_grant     <= '0;
      wb_done      <= '0;
      granted      <= '0;
      expect_beats <= '0;
      last_bank    <= 3'(NUM_BANKS - 1);
      owner        <= '0;
    end else begin
      wb_grant <= grant;
      wb_done  <= '0;
      if (grant != '0) begin
        last_bank    <= grant_index;
        owner        <= grant_index;
        expect_beats <= 2'd2;
      end else if (beat_valid) begin
        expect_beats <= expect_beats - 2'd1;
      end
      if (last_beat_taken) begin
        wb_done[ha_wb_hdr[6:4]] <= 1'b1;
      end
      granted <= (granted | grant)
               & ~({{(NUM_BANKS-1){1'b0}}, last_beat_taken} << ha_wb_hdr[6:4]);
    end
  end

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
                   !(beat_valid && expect_beats == 2'd0));
  assert property (@(posedge clk) disable iff (!reset_seen || (rst_n && rst_core_n) !== 1'b1)
                   !(fifo_push && fifo_count == 2'd2 && !fifo_pop));
`endif

endmodule
