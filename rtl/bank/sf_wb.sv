// ============================================================================
// sf_wb.sv : writeback of one dirty line at a time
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
  input  logic                  pick_valid,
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
  output logic                  line_done
);

  // Grant to done
  logic busy;
  logic busy_next;

  assign busy_next = (busy | wb_grant) & ~wb_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      wb_req <= 1'b0;
    end else begin
      busy   <= busy_next;
      wb_req <= pick_valid & ~busy_next;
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

  // Slot and entry release, a cycle after wb_done to keep the port off the
  // slot counter
  logic done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= wb_done & busy;
    end
  end

  assign line_entry    = entry;
  assign release_valid = done;
  assign release_slot  = slot;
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

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    if (reset_history == 4'd0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_grant_asked: assert (!wb_grant || (wb_req && !busy));
      a_done_busy:   assert (!wb_done || busy);
    end
  end
`endif

endmodule
