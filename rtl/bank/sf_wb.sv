// ============================================================================
// sf_wb.sv : writeback of dirty lines, a line every second cycle at most
// ============================================================================
module sf_wb
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Gather
  output logic                  wb_req,
  input  logic                  wb_grant,
  output logic                  wb_valid,
  output logic [38:0]           wb_hdr,
  output logic [255:0]          wb_data,
  input  logic                  wb_done,

  // Dirty-line buffer
  input  logic                  lines_any,
  input  logic                  lines_two,
  input  logic [4:0]            pick_slot,
  input  logic [ENTRY_BITS-1:0] pick_entry,
  input  logic [CORE_BITS-1:0]  pick_core,
  output logic                  take,
  output logic                  read,
  output logic [5:0]            read_addr,
  input  logic [255:0]          read_data,
  output logic                  release_valid,
  output logic [4:0]            release_slot,

  // Pending-eviction table
  output logic [ENTRY_BITS-1:0] line_entry,
  input  logic [LA_BITS-8:0]    line,
  output logic                  line_done,
  output logic [ENTRY_BITS-1:0] done_entry
);

  // Request
  // A line is asked for while a ready line is left that no grant has claimed.
  // The gather grants in every second cycle at most, so the request that it
  // reads after a grant already counts that grant, whose line the buffer
  // takes a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_req <= 1'b0;
    end else begin
      wb_req <= wb_grant ? lines_two : lines_any;
    end
  end

  // Beat sequence after the grant
  logic read_beat0;
  logic read_beat1;
  logic send_beat1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat0 <= 1'b0;
      read_beat1 <= 1'b0;
      send_beat1 <= 1'b0;
    end else begin
      read_beat0 <= wb_grant;
      read_beat1 <= read_beat0;
      send_beat1 <= read_beat1;
    end
  end

  logic [4:0]            slot;
  logic [ENTRY_BITS-1:0] entry;
  logic [CORE_BITS-1:0]  core;

  always_ff @(posedge clk) begin
    if (read_beat0) begin
      slot  <= pick_slot;
      entry <= pick_entry;
      core  <= pick_core;
    end
  end

  assign take      = read_beat0;
  assign read      = read_beat0 | read_beat1;
  assign read_addr = read_beat0 ? {pick_slot, 1'b0} : {slot, 1'b1};

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= read_beat1 | send_beat1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_beat1 || send_beat1) begin
      wb_hdr  <= {send_beat1, core, line};
      wb_data <= read_data;
    end else begin
      wb_hdr  <= '0;
      wb_data <= '0;
    end
  end

  // Lines taken and not yet done, in grant order. The home agent accepts
  // lines in the order of their grants, so each wb_done belongs to the
  // oldest. Its slot and entry are released a cycle after wb_done, to keep
  // the port off the slot counter. The gather holds at most four lines
  // between grant and acceptance, and a line leaves this list two cycles
  // after its acceptance, so five entries at most are in use.
  localparam int OPEN_LINES = 8;

  logic [OPEN_LINES-1:0][4:0]            open_slot;
  logic [OPEN_LINES-1:0][ENTRY_BITS-1:0] open_entry;
  logic [2:0]                            open_head;
  logic [2:0]                            open_tail;
  logic [3:0]                            open_count;
  logic                                  done;

  always_ff @(posedge clk) begin
    if (read_beat0) begin
      open_slot[open_tail]  <= pick_slot;
      open_entry[open_tail] <= pick_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_head  <= '0;
      open_tail  <= '0;
      open_count <= '0;
      done       <= 1'b0;
    end else begin
      open_tail  <= open_tail + 3'(read_beat0);
      open_head  <= open_head + 3'(done);
      open_count <= open_count + 4'(read_beat0) - 4'(done);
      done       <= wb_done & (open_count != 4'd0);
    end
  end

  assign line_entry    = entry;
  assign release_valid = done;
  assign release_slot  = open_slot[open_head];
  assign done_entry    = open_entry[open_head];
  assign line_done     = done;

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

  // The request that the gather read when it granted
  logic wb_req_seen;

  always @(posedge clk) begin
    wb_req_seen <= wb_req;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    if (reset_history == 4'd0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_grant_asked: assert (!wb_grant || wb_req_seen);
      a_grant_apart: assert (!wb_grant || !read_beat0);
      a_done_open:   assert (!wb_done || open_count != 4'd0);
      a_open_room:   assert (!read_beat0 || open_count < 4'(OPEN_LINES));
    end
  end
`endif

endmodule
