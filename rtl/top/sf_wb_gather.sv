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
  // Beat buffer, seven entries ahead of the port register
  // ------------------------------------------------------------------------
  // The banks cannot be stalled, so a line is granted only when both its
  // beats will find room: the port register and the buffer hold eight beats,
  // the most that the grants below keep open. A beat passes straight to a
  // free port register when the buffer is empty.
  localparam int FIFO_DEPTH = 7;

  logic [FIFO_DEPTH-1:0][45:0]  fifo_hdr;
  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [2:0]                   fifo_count;
  logic [2:0]                   fifo_head;
  logic [2:0]                   fifo_tail;
  logic                         port_free;
  logic                         fifo_push;
  logic                         fifo_pop;

  function automatic logic [2:0] fifo_next(input logic [2:0] index);
    return (index == 3'(FIFO_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  assign port_free = ~ha_wb_valid | ha_wb_ready;
  assign fifo_pop  = port_free & (fifo_count != 3'd0);
  assign fifo_push = beat_valid & ~(port_free & (fifo_count == 3'd0));

  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (fifo_push && fifo_tail == 3'(e)) begin
        fifo_hdr[e]  <= beat_header;
        fifo_data[e] <= beat_data;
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
      fifo_head   <= '0;
      fifo_tail   <= '0;
    end else begin
      if (!rst_n) begin
        ha_wb_valid <= 1'b0;
      end else if (port_free) begin
        ha_wb_valid <= (fifo_count != 3'd0) | beat_valid;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_tail <= fifo_next(fifo_tail);
      end
      if (fifo_pop) begin
        fifo_head <= fifo_next(fifo_head);
      end
    end
  end

  // Idle cycles load the quiet spine bus, so the port holds zero until the
  // first beat.
  always_ff @(posedge clk) begin
    if (port_free) begin
      ha_wb_hdr[45:0] <= (fifo_count != 3'd0) ? fifo_hdr[fifo_head] : beat_header;
      ha_wb_data      <= (fifo_count != 3'd0) ? fifo_data[fifo_head] : beat_data;
    end
  end

  // Reserved for partial-line writebacks
  assign ha_wb_hdr[47:46] = 2'b00;

  // ------------------------------------------------------------------------
  // Grant, a line in every second cycle at most
  // ------------------------------------------------------------------------
  // A grant in cycle t brings the line's beats here in cycles t+5 and t+6
  // (gather, bank and station registers), every bank alike, so grants two
  // cycles apart never put two beats on the spine in one cycle. Each grant
  // holds two beats of room until the home agent accepts them; with eight
  // beats of room, a grant every second cycle goes on while ha_wb_ready
  // stays high. A bank counts its own grants, so its request already leaves
  // out the line of a grant that it has not taken yet.
  localparam int ROOM_BEATS = FIFO_DEPTH + 1;

  logic [3:0]           held;
  logic [2:0]           last_bank;
  logic [NUM_BANKS-1:0] request;
  logic [NUM_BANKS-1:0] above_last;
  logic [NUM_BANKS-1:0] upper;
  logic [NUM_BANKS-1:0] candidates;
  logic [NUM_BANKS-1:0] grant;
  logic [2:0]           grant_index;
  logic                 room;
  logic                 beat_taken;

  assign beat_taken = ha_wb_valid & ha_wb_ready;
  assign room       = (held <= 4'(ROOM_BEATS - 2)) & (wb_grant == '0);
  assign request    = wb_req & {NUM_BANKS{room}};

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

  // The granted bank travels with the grant until its beats arrive
  logic [2:0] route_valid;
  logic [2:0] route_bank [3];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      wb_grant    <= '0;
      wb_done     <= '0;
      held        <= '0;
      last_bank   <= 3'(NUM_BANKS - 1);
      route_valid <= '0;
      owner       <= '0;
    end else begin
      wb_grant <= grant;
      wb_done  <= '0;
      held     <= held + ((grant != '0) ? 4'd2 : 4'd0) - 4'(beat_taken);
      if (grant != '0) begin
        last_bank <= grant_index;
      end
      route_valid <= {route_valid[1:0], wb_grant != '0};
      if (route_valid[2]) begin
        owner <= route_bank[2];
      end
      if (last_beat_taken) begin
        wb_done[ha_wb_hdr[6:4]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    route_bank[0] <= last_bank;
    route_bank[1] <= route_bank[0];
    route_bank[2] <= route_bank[1];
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

  // Beats expected from the grants, five and six cycles after each
  logic [5:0] expect_beat;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      expect_beat <= '0;
    end else begin
      expect_beat <= {expect_beat[4:0], grant != '0};
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || (rst_n && rst_core_n) !== 1'b1)
                   !(beat_valid && !(expect_beat[4] || expect_beat[5])));
  assert property (@(posedge clk) disable iff (!reset_seen || (rst_n && rst_core_n) !== 1'b1)
                   !(fifo_push && fifo_count == 3'(FIFO_DEPTH) && !fifo_pop));
  assert property (@(posedge clk) disable iff (!reset_seen || (rst_n && rst_core_n) !== 1'b1)
                   held <= 4'(ROOM_BEATS));
`endif

endmodule
