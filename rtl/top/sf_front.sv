// ============================================================================
// sf_front.sv : request check, bank queues, scheduler and error counters
// ============================================================================
module sf_front
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_core_n,
  input  logic [3:0]           slice_id,

  // Tag pipeline
  input  logic                 tp_req_valid,
  input  logic [71:0]          tp_req_data,
  output logic [NUM_BANKS-1:0] tp_req_credit,
  output logic                 tp_rsp_valid,
  output logic [47:0]          tp_rsp_data,

  // Request and response buses
  output logic [NUM_BANKS-1:0] req_valid,
  output bank_req_t            req,
  input  logic [NUM_BANKS-1:0] init_done,
  input  logic                 rsp_valid,
  input  logic [47:0]          rsp_data,

  // Error capture
  input  logic                 err_fatal,
  input  logic                 err_proto,
  input  logic [2:0]           irq_clear,
  output logic [2:0]           irq_status,
  output logic [31:0]          ecc_corrected,
  output logic [31:0]          ecc_uncorrectable,
  output logic [31:0]          malformed_count,
  output logic [7:0]           ecc_log
);

  localparam int         QUEUE_DEPTH = TP_CREDITS;
  localparam logic [3:0] PASS_LIMIT  = 4'd8;

  // ------------------------------------------------------------------------
  // Input register (cycle 0)
  // ------------------------------------------------------------------------
  logic        in_valid;
  logic [71:0] in_data;
  logic        banks_ready;

  // Requests are refused until every bank has cleared its directory. The
  // credits cover this after a reset, but a request sent without a credit
  // would otherwise reach a bank that is still clearing.
  assign banks_ready = &init_done;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tp_req_valid & rst_n & banks_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tp_req_data;
  end

  // ------------------------------------------------------------------------
  // SECDED check and correction (cycle 1)
  // ------------------------------------------------------------------------
  logic [6:0]  check;
  logic [6:0]  syndrome;
  logic        parity;
  logic        correctable;
  logic        uncorrectable;
  logic [63:0] payload;

  assign check    = 7'(secded_check(in_data[63:0]));
  assign syndrome = check ^ in_data[70:64];
  assign parity   = ^in_data;

  // Every syndrome up to 71 names one bit of the code, so a single error is
  // told from a double one by its parity and range alone.
  assign correctable   = parity & (syndrome <= 7'd71);
  assign uncorrectable = parity ? (syndrome > 7'd71) : (syndrome != 7'd0);

  for (genvar i = 0; i < 64; i++) begin : g_fix
    localparam logic [6:0] CODE = secded_code(i);
    assign payload[i] = in_data[i] ^ (parity & (syndrome == CODE));
  end

  // ------------------------------------------------------------------------
  // Format check and bank decode
  // ------------------------------------------------------------------------
  logic [3:0]           opcode;
  logic [LA_BITS-1:0]   line_address;
  logic                 malformed;
  logic [2:0]           bank;
  logic                 accept;
  bank_req_t            incoming;
  logic [NUM_BANKS-1:0] arrive;
  logic [2:0]           raw_bank;

  assign opcode       = payload[RQ_CORE_LO-1:RQ_OP_LO];
  assign line_address = payload[RQ_RSVD_LO-1:RQ_LA_LO];
  assign bank         = line_address[6:4];
  assign accept       = in_valid & ~uncorrectable;
  assign raw_bank     = in_data[RQ_LA_LO+6:RQ_LA_LO+4];

  assign malformed = (opcode[3:2] != 2'd0)
                   | (payload[63:RQ_RSVD_LO] != 4'd0)
                   | (line_address[3:0] != slice_id);

  assign incoming.malformed = malformed;
  assign incoming.op        = opcode[1:0];
  assign incoming.core      = payload[RQ_ID_LO-1:RQ_CORE_LO];
  assign incoming.reqid     = payload[RQ_LA_LO-1:RQ_ID_LO];
  assign incoming.tag       = line_address[LA_BITS-1:15];
  assign incoming.set       = line_address[14:7];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arrive
    assign arrive[b] = accept & (bank == 3'(b));
  end

  // ------------------------------------------------------------------------
  // Bank queues and issue rules
  // ------------------------------------------------------------------------
  bank_req_t            queue_entry [NUM_BANKS][QUEUE_DEPTH];
  logic [1:0]           queue_head  [NUM_BANKS];
  logic [1:0]           queue_tail  [NUM_BANKS];
  logic [2:0]           queue_count [NUM_BANKS];
  logic [2:0]           since       [NUM_BANKS];
  logic [7:0]           last_set    [NUM_BANKS];
  logic [3:0]           passed      [NUM_BANKS];
  logic [2:0]           last_bank;

  bank_req_t            stored [NUM_BANKS];
  logic [NUM_BANKS-1:0] queued;
  logic [NUM_BANKS-1:0] waiting;
  logic [NUM_BANKS-1:0] overdue;
  logic [NUM_BANKS-1:0] direct;
  logic [NUM_BANKS-1:0] push;
  logic [NUM_BANKS-1:0] pop;

  // A bank may take a request two cycles after its last one, or four or more.
  // Three is excluded because that read would meet the earlier directory
  // write, and a request to the same set must wait for that write.
  //
  // A head that has been passed over PASS_LIMIT times is overdue and stops
  // the bypass. It can always issue by then, because its bank takes nothing
  // else while it waits, so the flag comes from the counter alone and joins
  // the bypass term beside the early bank state.
  logic any_overdue;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_rule
    assign queued[b]  = queue_count[b] != 3'd0;
    assign stored[b]  = queue_entry[b][queue_head[b]];
    assign overdue[b] = passed[b] == PASS_LIMIT;
    assign waiting[b] = queued[b]
                      & ((since[b] == 3'd4)
                      | ((since[b] == 3'd2) & (stored[b].set != last_set[b])));
    assign direct[b]  = arrive[b] & ~queued[b] & ~any_overdue
                      & ((since[b] == 3'd4)
                      | ((since[b] == 3'd2) & (incoming.set != last_set[b])));
  end

  assign any_overdue = overdue != '0;

  // ------------------------------------------------------------------------
  // Issue choice
  // ------------------------------------------------------------------------
  // A new request that finds its queue empty and its bank free goes ahead of
  // the queue heads while no head is overdue. Otherwise the heads take turns
  // after the last bank, the overdue ones among themselves first.
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] above_last;
  logic [NUM_BANKS-1:0] upper;
  logic [NUM_BANKS-1:0] candidates;
  logic [NUM_BANKS-1:0] queue_grant;
  logic [NUM_BANKS-1:0] grant;
  logic                 bypass;
  bank_req_t            queue_issue;
  logic [2:0]           queue_index;
  logic [2:0]           grant_index;
  bank_req_t            issue_new;
  bank_req_t            issue_queued;
  logic                 issue_bypass;

  assign eligible    = any_overdue ? overdue : waiting;
  assign above_last  = ~((NUM_BANKS'(2) << last_bank) - NUM_BANKS'(1));
  assign upper       = eligible & above_last;
  assign candidates  = (upper != '0) ? upper : eligible;
  assign queue_grant = candidates & (~candidates + NUM_BANKS'(1));
  assign bypass      = direct != '0;
  assign grant       = bypass ? direct : queue_grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    assign push[b] = arrive[b] & ~direct[b];
    assign pop[b]  = queue_grant[b] & ~bypass;
  end

  always_comb begin
    queue_issue = '0;
    queue_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (queue_grant[b]) begin
        queue_issue = queue_issue | stored[b];
        queue_index = queue_index | 3'(b);
      end
    end
  end

  // A bypass always goes to the decoded bank, which settles before the grant
  assign grant_index = bypass ? bank : queue_index;

  // ------------------------------------------------------------------------
  // Scheduler state
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      req_valid    <= '0;
      issue_bypass <= 1'b0;
      last_bank    <= 3'(NUM_BANKS - 1);
      for (int b = 0; b < NUM_BANKS; b++) begin
        queue_head[b]  <= '0;
        queue_tail[b]  <= '0;
        queue_count[b] <= '0;
        since[b]       <= 3'd4;
        passed[b]      <= '0;
      end
    end else begin
      req_valid    <= grant;
      issue_bypass <= bypass;
      if (grant != '0) begin
        last_bank <= grant_index;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (push[b]) begin
          queue_tail[b] <= queue_tail[b] + 2'd1;
        end
        if (pop[b]) begin
          queue_head[b] <= queue_head[b] + 2'd1;
        end
        queue_count[b] <= queue_count[b] + 3'(push[b]) - 3'(pop[b]);
        if (grant[b]) begin
          since[b] <= 3'd1;
        end else if (since[b] != 3'd4) begin
          since[b] <= since[b] + 3'd1;
        end

        // Cycles in which the head could issue and another request went
        if (pop[b]) begin
          passed[b] <= '0;
        end else if (waiting[b] && (passed[b] != PASS_LIMIT)) begin
          passed[b] <= passed[b] + 4'd1;
        end
      end
    end
  end

  // The free slot at the tail is written for any request that may belong to
  // the bank, before the check has settled, so that only the pointers wait
  // for the corrected bank. A single error may move a request between
  // banks, so every queue takes it while the parity is odd.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (in_valid & (queue_count[b] != 3'(QUEUE_DEPTH)) & ((raw_bank == 3'(b)) | parity)) begin
        queue_entry[b][queue_tail[b]] <= incoming;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Issue register (end of cycle 1)
  // ------------------------------------------------------------------------
  // The new request and the chosen queue head are registered side by side
  // and selected after the register, which takes the bypass decision off
  // the 52 data flops. The set of the last issue is read back from the bus
  // a cycle later, when the slot rule does not yet need it.
  always_ff @(posedge clk) begin
    issue_new    <= incoming;
    issue_queued <= queue_issue;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (req_valid[b]) begin
        last_set[b] <= req.set;
      end
    end
  end

  assign req = issue_bypass ? issue_new : issue_queued;

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------
  logic [2:0]           initial_left [NUM_BANKS];
  logic [NUM_BANKS-1:0] initial_send;

  // An initial credit waits while a request of its bank might issue, so the
  // credit of an issue keeps its fixed cycle. The test uses the raw bank
  // field, ahead of the correction, to stay off the scheduler's path.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_initial
    assign initial_send[b] = init_done[b] & (initial_left[b] != 3'd0) & ~queued[b]
                           & ~(in_valid & ((raw_bank == 3'(b)) | parity));
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tp_req_credit <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        initial_left[b] <= 3'(TP_CREDITS);
      end
    end else begin
      tp_req_credit <= (grant | initial_send) & {NUM_BANKS{rst_n}};
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (initial_send[b]) begin
          initial_left[b] <= initial_left[b] - 3'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Response register (end of cycle 5)
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tp_rsp_valid <= 1'b0;
    end else begin
      tp_rsp_valid <= rsp_valid & rst_n;
    end
  end

  always_ff @(posedge clk) begin
    tp_rsp_data <= rsp_data;
  end

  // ------------------------------------------------------------------------
  // Error counters and interrupt status
  // ------------------------------------------------------------------------
  // The events are registered once and counted in the next cycle.
  logic       seen_corrected;
  logic       seen_uncorrectable;
  logic       seen_malformed;
  logic [7:0] seen_log;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      seen_corrected     <= 1'b0;
      seen_uncorrectable <= 1'b0;
      seen_malformed     <= 1'b0;
    end else begin
      seen_corrected     <= in_valid & correctable;
      seen_uncorrectable <= in_valid & uncorrectable;
      seen_malformed     <= accept & malformed;
    end
  end

  always_ff @(posedge clk) begin
    seen_log <= {parity, syndrome};
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      malformed_count   <= '0;
      ecc_log           <= '0;
      irq_status        <= '0;
    end else begin
      if (seen_corrected) begin
        ecc_corrected <= ecc_corrected + 32'd1;
      end
      if (seen_uncorrectable) begin
        ecc_uncorrectable <= ecc_uncorrectable + 32'd1;
        ecc_log           <= seen_log;
      end
      if (seen_malformed) begin
        malformed_count <= malformed_count + 32'd1;
      end
      irq_status <= (irq_status & ~irq_clear) | {err_proto, err_fatal, seen_uncorrectable};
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

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || (rst_n && rst_core_n) !== 1'b1)
                     !(push[b] && queue_count[b] == 3'(QUEUE_DEPTH)));
    assert property (@(posedge clk) disable iff (!reset_seen || (rst_n && rst_core_n) !== 1'b1)
                     !(overdue[b] && !waiting[b]));
  end
`endif

endmodule
