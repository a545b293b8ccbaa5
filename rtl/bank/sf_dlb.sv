// ============================================================================
// sf_dlb.sv : dirty-line buffer, slot allocation and store
// ============================================================================
module sf_dlb
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Mesh response data and flits from the table
  input  logic                  data_load,
  input  logic [255:0]          mrsp_data,
  input  logic                  flit_valid,
  input  bank_mrsp_t            flit,
  output logic                  slot_taken,
  input  logic                  beat0_reject,
  input  logic                  pair_commit,

  // Writeback
  output logic                  lines_any,
  output logic                  lines_two,
  output logic [4:0]            pick_slot,
  output logic [ENTRY_BITS-1:0] pick_entry,
  output logic [CORE_BITS-1:0]  pick_core,
  input  logic                  take,
  input  logic                  read,
  input  logic [5:0]            read_addr,
  output logic [255:0]          read_data,
  input  logic                  release_valid,
  input  logic [4:0]            release_slot,

  // Status
  output logic [5:0]            free_count,
  output logic                  dlb_low
);

  localparam int LOW_MARK = 12;

  function automatic logic [DLB_SLOTS-1:0] first_one(input logic [DLB_SLOTS-1:0] bits);
    logic [DLB_SLOTS-1:0] below;
    below = '0;
    for (int s = 1; s < DLB_SLOTS; s++) begin
      below[s] = below[s-1] | bits[s-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [4:0] slot_index(input logic [DLB_SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int s = 0; s < DLB_SLOTS; s++) begin
      if (onehot[s]) begin
        index = index | 5'(s);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Data register and slot allocation
  // ==========================================================================
  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (data_load) begin
      data <= mrsp_data;
    end
  end

  // The lowest free slot is found a cycle ahead from the next free vector,
  // so the store's write address comes straight from a register.
  logic [DLB_SLOTS-1:0] free;
  logic [DLB_SLOTS-1:0] free_next;
  logic [DLB_SLOTS-1:0] ready;
  logic [4:0]           free_slot;
  logic                 free_any;
  logic                 flit_beat0;
  logic                 flit_beat1;

  assign flit_beat0 = flit_valid & flit.data & ~flit.beat;
  assign flit_beat1 = flit_valid & flit.data & flit.beat;
  assign slot_taken = flit_beat0 & free_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_any <= 1'b0;
    end else begin
      free_any <= |free_next;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= slot_index(first_one(free_next));
  end

  // Slot of the beat 0 now being checked by the table
  logic                  check_taken;
  logic [4:0]            check_slot;
  logic [ENTRY_BITS-1:0] check_entry;
  logic [CORE_BITS-1:0]  check_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_taken <= 1'b0;
    end else begin
      check_taken <= slot_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      check_slot  <= free_slot;
      check_entry <= flit.entry;
      check_core  <= flit.core;
    end
  end

  // Slot whose beat 0 passed, waiting for beat 1 in this cycle
  logic                  open_valid;
  logic [4:0]            open_slot;
  logic [ENTRY_BITS-1:0] open_entry;
  logic [CORE_BITS-1:0]  open_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= check_taken & ~beat0_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (check_taken) begin
      open_slot  <= check_slot;
      open_entry <= check_entry;
      open_core  <= check_core;
    end
  end

  // ==========================================================================
  // Buffer store, word {slot, beat}
  // ==========================================================================
  logic       write;
  logic [5:0] write_addr;
  logic       beat1_write;

  assign beat1_write = flit_beat1 & check_taken & (check_entry == flit.entry) & (check_core == flit.core);
  assign write       = slot_taken | beat1_write;
  assign write_addr  = slot_taken ? {free_slot, 1'b0} : {check_slot, 1'b1};

  for (genvar q = 0; q < 4; q++) begin : g_store
    sf_dlb_ram u_ram (
      .clk   (clk),
      .test_en (scan_en),
      .read  (read),
      .raddr (read_addr),
      .rdata (read_data[q*64 +: 64]),
      .write (write),
      .waddr (write_addr),
      .wdata (data[q*64 +: 64])
    );
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic [DLB_SLOTS-1:0]                       taken_now;
  logic [DLB_SLOTS-1:0]                       rejected_now;
  logic [DLB_SLOTS-1:0]                       abandoned_now;
  logic [DLB_SLOTS-1:0]                       committed_now;
  logic [DLB_SLOTS-1:0]                       picked_now;
  logic [DLB_SLOTS-1:0]                       released_now;
  logic [DLB_SLOTS-1:0][ENTRY_BITS-1:0]       slot_entry;
  logic [DLB_SLOTS-1:0][CORE_BITS-1:0]        slot_core;

  assign taken_now     = slot_taken ? DLB_SLOTS'(1) << free_slot : '0;
  assign rejected_now  = (check_taken && beat0_reject) ? DLB_SLOTS'(1) << check_slot : '0;
  assign abandoned_now = (open_valid && !pair_commit) ? DLB_SLOTS'(1) << open_slot : '0;
  assign committed_now = (open_valid && pair_commit) ? DLB_SLOTS'(1) << open_slot : '0;
  assign picked_now    = take ? DLB_SLOTS'(1) << pick_slot : '0;
  assign released_now  = release_valid ? DLB_SLOTS'(1) << release_slot : '0;

  assign free_next = (free & ~taken_now) | rejected_now | abandoned_now | released_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free  <= '1;
      ready <= '0;
    end else begin
      free  <= free_next;
      ready <= (ready | committed_now) & ~picked_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DLB_SLOTS; s++) begin
      if (committed_now[s]) begin
        slot_entry[s] <= open_entry;
        slot_core[s]  <= open_core;
      end
    end
  end

  // Free count and low mark
  logic [5:0] count_next;

  assign count_next = free_count
                   - {5'd0, slot_taken}
                   + {5'd0, |rejected_now}
                   + {5'd0, |abandoned_now}
                   + {5'd0, release_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'(DLB_SLOTS);
      dlb_low    <= 1'b0;
    end else begin
      free_count <= count_next;
      dlb_low    <= count_next <= 6'(LOW_MARK);
    end
  end

  // ==========================================================================
  // Writeback pick, round robin over ready slots
  // ==========================================================================
  // The pick is registered. It can name the slot taken in the cycle before,
  // which is harmless because takes are at least two cycles apart: the
  // gather grants a line in every second cycle at most.
  logic [4:0]           pick_pointer;
  logic [DLB_SLOTS-1:0] ready_upper;
  logic [DLB_SLOTS-1:0] ready_pick;
  logic [4:0]           ready_slot;
  logic                 pick_valid;

  assign ready_upper = ready & ({DLB_SLOTS{1'b1}} << pick_pointer);
  assign ready_pick  = (|ready_upper) ? first_one(ready_upper) : first_one(ready);
  assign ready_slot  = slot_index(ready_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |(ready & ~picked_now);
    end
  end

  always_ff @(posedge clk) begin
    pick_slot  <= ready_slot;
    pick_entry <= slot_entry[ready_slot];
    pick_core  <= slot_core[ready_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pointer <= '0;
    end else if (take) begin
      pick_pointer <= pick_slot + 5'd1;
    end
  end

  // Ready lines left after this cycle's take: at least one, at least two.
  // A line committed in this cycle is counted from the next.
  logic [DLB_SLOTS-1:0] waiting;

  assign waiting = ready & ~picked_now;

  // A tree of pairs: a pair holds two if either half does, or both hold one.
  logic [DLB_SLOTS-1:0] any_level;
  logic [DLB_SLOTS-1:0] two_level;

  always_comb begin
    any_level = waiting;
    two_level = '0;
    for (int width = DLB_SLOTS / 2; width >= 1; width = width / 2) begin
      for (int p = 0; p < width; p++) begin
        two_level[p] = two_level[2*p] | two_level[2*p+1] | (any_level[2*p] & any_level[2*p+1]);
        any_level[p] = any_level[2*p] | any_level[2*p+1];
      end
    end
    lines_any = any_level[0];
    lines_two = two_level[0];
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
      a_slot_free:  assert (!flit_beat0 || free_any);
      a_take_ready: assert (!take || pick_valid);
    end
  end
`endif

endmodule
