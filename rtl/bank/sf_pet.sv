// ============================================================================
// sf_pet.sv : pending-eviction table and acknowledgment tracking
// ============================================================================
module sf_pet
  import sf_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Request match
  input  logic [LA_BITS-8:0]    match_line,
  output logic                  match,

  // Allocation
  output logic                  ready,
  input  logic                  alloc_load,
  input  logic                  alloc_valid,
  input  logic [LA_BITS-8:0]    alloc_line,
  input  logic [NUM_CORES-1:0]  alloc_mask,

  // Snoop hand-off
  input  logic                  credit_ok,
  output logic                  snoop_send,
  input  logic                  snoop_sent,
  output bank_snp_t             snoop,

  // Mesh responses
  input  logic                  mrsp_valid,
  input  logic [12:0]           mrsp,
  output logic                  flit_valid,
  output bank_mrsp_t            flit,
  input  logic                  slot_taken,
  output logic                  beat0_reject,
  output logic                  pair_commit,
  output logic                  proto_error,

  // Writeback
  input  logic [ENTRY_BITS-1:0] wb_entry,
  output logic [LA_BITS-8:0]    wb_line,
  input  logic                  wb_done,
  input  logic [ENTRY_BITS-1:0] wb_done_entry,

  // Status
  output logic                  event_eviction,
  output logic [5:0]            in_use
);

  localparam int WORD_BITS = NUM_CORES + 1;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      below[e] = below[e-1] | bits[e-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | ENTRY_BITS'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] entry_decode(input logic [ENTRY_BITS-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = index == ENTRY_BITS'(e);
    end
    return onehot;
  endfunction

  // ==========================================================================
  // Entry state
  // ==========================================================================
  logic [ENTRIES-1:0]                   valid;
  logic [ENTRIES-1:0]                   armed;
  logic [ENTRIES-1:0]                   sent;
  logic [ENTRIES-1:0]                   drained;
  logic [ENTRIES-1:0]                   wb_pending;
  logic [ENTRIES-1:0][LA_BITS-8:0]      line;

  // Line match in B+1
  logic [ENTRIES-1:0] line_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_hit[e] = valid[e] & (line[e] == match_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= 1'b0;
    end else begin
      match <= |line_hit;
    end
  end

  // Lowest free entry
  logic [ENTRIES-1:0]    free_onehot;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  free_any;
  logic                  buffer_full;
  logic                  buffer_write;

  // A buffer that writes its mask in this cycle takes the next allocation,
  // and the write decision comes from registers, so the decision cycle
  // sees it early.
  assign free_onehot = first_one(~valid);
  assign free_entry  = entry_index(free_onehot);
  assign free_any    = |(~valid);
  assign ready       = free_any & (~buffer_full | buffer_write);

  // The line is written into the free entry on every lookup and only made
  // valid by an allocation, which keeps the late decision off the line flops.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_load && free_onehot[e]) begin
        line[e] <= alloc_line;
      end
    end
  end

  always_comb begin
    wb_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (wb_entry == ENTRY_BITS'(e)) begin
        wb_line = line[e];
      end
    end
  end

  // ==========================================================================
  // Allocation buffer
  // ==========================================================================
  logic [ENTRY_BITS-1:0] buffer_entry;
  logic [LA_BITS-8:0]    buffer_line;
  logic [NUM_CORES-1:0]  buffer_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (alloc_valid) begin
      buffer_full <= 1'b1;
    end else if (buffer_write) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_load && (!buffer_full || buffer_write)) begin
      buffer_entry <= free_entry;
      buffer_line  <= alloc_line;
      buffer_mask  <= alloc_mask;
    end
  end

  assign snoop_send = buffer_write;
  assign snoop      = '{line: buffer_line, mask: buffer_mask, entry: buffer_entry};

  // ==========================================================================
  // Acknowledgments, stage 1: flit register and mask read
  // ==========================================================================
  logic pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= mrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= mrsp;
  end

  assign pending = |(valid & sent & entry_decode(flit.entry));

  // Status bits 45:33 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]           ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  ram_write;
  logic [ENTRY_BITS-1:0] ram_waddr;
  logic [WORD_BITS-1:0]  ram_wword;

  sf_pet_ram #(
    .ENTRIES(ENTRIES)
  ) u_ram (
    .clk   (clk),
    .test_en (scan_en),
    .read  (flit_valid),
    .raddr (flit.entry),
    .rdata (ram_rdata),
    .write (ram_write),
    .waddr (ram_waddr),
    .wdata ({13'd0, ram_wword})
  );

  // ==========================================================================
  // Acknowledgments, stage 2: check and mask write
  // ==========================================================================
  logic       ack_valid;
  bank_mrsp_t ack;
  logic       ack_pending;
  logic       ack_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      ack         <= flit;
      ack_pending <= pending;
      ack_slot    <= slot_taken;
    end
  end

  // Bypass of last cycle's write, which the read in the same cycle missed
  logic                  last_write;
  logic [ENTRY_BITS-1:0] last_entry;
  logic [WORD_BITS-1:0]  last_word;
  logic [WORD_BITS-1:0]  word;

  assign word = (last_write && last_entry == ack.entry) ? last_word : ram_rdata[WORD_BITS-1:0];

  logic                 in_mask;
  logic                 dirty_seen;
  logic [NUM_CORES-1:0] core_bit;
  logic [NUM_CORES-1:0] new_mask;
  logic                 clean;
  logic                 beat0;
  logic                 beat1;
  logic                 clean_ok;
  logic                 beat0_ok;
  logic                 mask_write;

  assign core_bit   = NUM_CORES'(1) << ack.core;
  assign in_mask    = |(word[NUM_CORES-1:0] & core_bit);
  assign dirty_seen = word[NUM_CORES];
  assign new_mask   = word[NUM_CORES-1:0] & ~core_bit;
  assign clean      = ack_valid & ~ack.data;
  assign beat0      = ack_valid & ack.data & ~ack.beat;
  assign beat1      = ack_valid & ack.data & ack.beat;
  assign clean_ok   = clean & ack_pending & in_mask;
  assign beat0_ok   = beat0 & ack_pending & in_mask & ~dirty_seen & ack_slot;

  // Beat 1 completes the pair whose beat 0 was checked in the cycle before
  logic                  pair_seen;
  logic                  pair_ok;
  logic [ENTRY_BITS-1:0] pair_entry;
  logic [CORE_BITS-1:0]  pair_core;
  logic                  pair_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_seen <= 1'b0;
      pair_ok   <= 1'b0;
    end else begin
      pair_seen <= beat0;
      pair_ok   <= beat0_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0) begin
      pair_entry <= ack.entry;
      pair_core  <= ack.core;
    end
  end

  assign pair_match   = beat1 & pair_seen & (pair_entry == ack.entry) & (pair_core == ack.core);
  assign pair_commit  = pair_match & pair_ok;
  assign beat0_reject = beat0 & ack_slot & ~beat0_ok;
  assign mask_write   = clean_ok | pair_commit;

  // A rejected beat 0 is counted once, so its beat 1 is dropped quietly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proto_error <= 1'b0;
    end else begin
      proto_error <= (clean & ~clean_ok) | (beat0 & ~beat0_ok) | (beat1 & ~pair_match);
    end
  end

  // Write port: acknowledgments first, the allocation buffer when free
  logic port_claimed;

  assign port_claimed = ack_valid & (~ack.data | ack.beat);
  assign buffer_write = buffer_full & ~port_claimed & credit_ok;
  assign ram_write    = mask_write | buffer_write;
  assign ram_waddr    = mask_write ? ack.entry : buffer_entry;
  assign ram_wword    = mask_write ? {dirty_seen | pair_commit, new_mask} : {1'b0, buffer_mask};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= ram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_write) begin
      last_entry <= ram_waddr;
      last_word  <= ram_wword;
    end
  end

  // ==========================================================================
  // Snoops on their way out
  // ==========================================================================
  // An entry takes acknowledgments only once its snoop has left the station's
  // skid queue for the mesh port. The station returns one credit for each
  // snoop that leaves, in the order the bank handed them over.
  logic [SNOOP_SKID-1:0][ENTRY_BITS-1:0] outgoing;
  logic [1:0]                            outgoing_count;
  logic [ENTRIES-1:0]                    sent_now;

  assign sent_now = snoop_sent ? entry_decode(outgoing[0]) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outgoing_count <= '0;
    end else begin
      outgoing_count <= outgoing_count + 2'(buffer_write) - 2'(snoop_sent);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SNOOP_SKID; i++) begin
      if (snoop_sent && (i < SNOOP_SKID - 1)) begin
        outgoing[i] <= outgoing[i + 1];
      end
      if (buffer_write && (i == int'(outgoing_count) - int'(snoop_sent))) begin
        outgoing[i] <= buffer_entry;
      end
    end
  end

  // ==========================================================================
  // Entry life: allocate, arm, drain, write back, free
  // ==========================================================================
  logic [ENTRIES-1:0] armed_now;
  logic [ENTRIES-1:0] acked_now;
  logic [ENTRIES-1:0] done_now;
  logic [ENTRIES-1:0] release_onehot;
  logic               release_any;

  assign armed_now      = buffer_write ? entry_decode(buffer_entry) : '0;
  assign acked_now      = mask_write ? entry_decode(ack.entry) : '0;
  assign done_now       = wb_done ? entry_decode(wb_done_entry) : '0;
  assign release_onehot = first_one(valid & armed & drained & ~wb_pending);
  assign release_any    = |(valid & armed & drained & ~wb_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      armed      <= '0;
      sent       <= '0;
      drained    <= '0;
      wb_pending <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid && free_onehot[e]) begin
          valid[e] <= 1'b1;
        end
        if (armed_now[e]) begin
          armed[e]   <= 1'b1;
          drained[e] <= buffer_mask == '0;
        end
        if (sent_now[e]) begin
          sent[e] <= 1'b1;
        end
        if (acked_now[e] && new_mask == '0) begin
          drained[e] <= 1'b1;
        end
        if (acked_now[e] && pair_commit) begin
          wb_pending[e] <= 1'b1;
        end
        if (done_now[e]) begin
          wb_pending[e] <= 1'b0;
        end
        if (release_onehot[e]) begin
          valid[e]   <= 1'b0;
          armed[e]   <= 1'b0;
          sent[e]    <= 1'b0;
          drained[e] <= 1'b0;
        end
      end
    end
  end

  // Entries in use, counted from the registered events
  logic allocated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated      <= 1'b0;
      event_eviction <= 1'b0;
      in_use         <= '0;
    end else begin
      allocated      <= alloc_valid;
      event_eviction <= release_any;
      in_use         <= in_use + {5'd0, allocated} - {5'd0, event_eviction};
    end
  end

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
    reset_history <= {reset_history[2:0], rst_n};
    if (reset_history == 4'd0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_alloc_free:  assert (!alloc_valid || ready);
      a_done_owned:  assert (!wb_done || |(valid & wb_pending & entry_decode(wb_done_entry)));
    end
  end
`endif

endmodule
