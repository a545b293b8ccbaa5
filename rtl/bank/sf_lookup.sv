// ============================================================================
// sf_lookup.sv : directory pipeline of one bank
// ============================================================================
module sf_lookup
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Request and response
  input  logic                 req_valid,
  input  logic [51:0]          req,
  output logic                 rsp_valid,
  output logic [47:0]          rsp_data,
  output logic                 init_done,

  // Pending-eviction table
  output logic [LA_BITS-8:0]   match_line,
  input  logic                 pet_match,
  input  logic                 pet_ready,
  output logic                 alloc_load,
  output logic                 alloc_valid,
  output logic [LA_BITS-8:0]   alloc_line,
  output logic [NUM_CORES-1:0] alloc_mask,

  // Registers and events
  input  logic [1:0]           inject,
  output logic                 inject_used,
  output logic                 event_lookup,
  output logic                 event_hit,
  output logic                 event_alloc,
  output logic                 event_conflict,
  output logic                 event_parity,
  output logic                 event_tag,
  output logic [12:0]          error_log
);

  // ==========================================================================
  // Entry layout and helpers
  // ==========================================================================
  typedef struct packed {
    logic                 state_parity;
    logic [1:0]           presence_parity;
    logic [1:0]           tag_parity;
    logic [1:0]           state;
    logic [NUM_CORES-1:0] presence;
    logic [TAG_BITS-1:0]  tag;
  } dir_entry_t;

  typedef enum logic [2:0] {
    UPD_FILL    = 3'd0,
    UPD_SHARE   = 3'd1,
    UPD_DROP    = 3'd2,
    UPD_DISABLE = 3'd3,
    UPD_CLEAR   = 3'd4
  } update_t;

  localparam logic [1:0] FIELD_TAG      = 2'd1;
  localparam logic [1:0] FIELD_PRESENCE = 2'd2;
  localparam logic [1:0] FIELD_STATE    = 2'd3;

  function automatic dir_entry_t make_entry(
    input logic [TAG_BITS-1:0]  tag,
    input logic [NUM_CORES-1:0] presence,
    input logic [1:0]           state
  );
    dir_entry_t entry;
    entry.tag             = tag;
    entry.presence        = presence;
    entry.state           = state;
    entry.tag_parity      = {^tag[24:13], ^tag[12:0]};
    entry.presence_parity = {^presence[31:16], ^presence[15:0]};
    entry.state_parity    = ^state;
    return entry;
  endfunction

  function automatic logic [NUM_WAYS-1:0] first_one(input logic [NUM_WAYS-1:0] bits);
    logic [NUM_WAYS-1:0] below;
    below = '0;
    for (int w = 1; w < NUM_WAYS; w++) begin
      below[w] = below[w-1] | bits[w-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] way_index(input logic [NUM_WAYS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (onehot[w]) begin
        index = index | 3'(w);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Directory clear after reset
  // ==========================================================================
  logic       clearing;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_set <= '0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'hff) begin
        clearing  <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // B: bank input register
  // ==========================================================================
  logic      s1_valid;
  bank_req_t s1_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
    end
  end

  // Loaded every cycle, because req arrives late in the cycle from the spine
  always_ff @(posedge clk) begin
    s1_req <= req;
  end

  assign match_line = {s1_req.tag, s1_req.set};

  // ==========================================================================
  // B+1: directory read, B+4: directory write
  // ==========================================================================
  logic         s4_valid;
  logic [1:0]   s4_macro;
  logic [7:0]   s4_set;
  logic [127:0] s4_word;

  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [3:0]   ram_enable;
  logic [3:0]   ram_write;
  logic [127:0] ram_rdata [4];

  assign ram_addr  = clearing ? clear_set : (s4_valid ? s4_set : s1_req.set);
  assign ram_wdata = clearing ? '0 : s4_word;

  for (genvar m = 0; m < 4; m++) begin : g_dir
    assign ram_write[m]  = clearing | (s4_valid & (s4_macro == 2'(m)));
    assign ram_enable[m] = ram_write[m] | s1_valid;

    sf_dir_ram u_ram (
      .clk   (clk),
      .test_en (scan_en),
      .enable (ram_enable[m]),
      .write (ram_write[m]),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[m])
    );
  end

  logic      s2_valid;
  bank_req_t s2_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_req <= s1_req;
    end
  end

  // ==========================================================================
  // B+2: check, compare and decide
  // ==========================================================================
  dir_entry_t [NUM_WAYS-1:0] way_entry;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign way_entry[w] = ram_rdata[w/2][(w%2)*64 +: 64];
  end

  // Per-way flags
  logic [NUM_WAYS-1:0] way_live;
  logic [NUM_WAYS-1:0] way_free;
  logic [NUM_WAYS-1:0] way_usable;
  logic [NUM_WAYS-1:0] way_hit;
  logic [NUM_WAYS-1:0] tag_error;
  logic [NUM_WAYS-1:0] presence_error;
  logic [NUM_WAYS-1:0] field_error;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_live[w]       = (way_entry[w].state == ST_S) | (way_entry[w].state == ST_E);
      way_free[w]       = way_entry[w].state == ST_I;
      way_usable[w]     = way_entry[w].state != ST_DISABLED;
      way_hit[w]        = way_live[w] & (way_entry[w].tag == s2_req.tag);
      tag_error[w]      = way_live[w] & ((^way_entry[w].tag[12:0] ^ way_entry[w].tag_parity[0])
                                       | (^way_entry[w].tag[24:13] ^ way_entry[w].tag_parity[1]));
      presence_error[w] = (^way_entry[w].presence[15:0] ^ way_entry[w].presence_parity[0])
                        | (^way_entry[w].presence[31:16] ^ way_entry[w].presence_parity[1]);
      field_error[w]    = presence_error[w] | (^way_entry[w].state ^ way_entry[w].state_parity);
    end
  end

  // Way picks from the read data alone, beside the compare
  logic [2:0]          pointer;
  logic [NUM_WAYS-1:0] tag_pick;
  logic [NUM_WAYS-1:0] field_pick;
  logic [NUM_WAYS-1:0] free_pick;
  logic [NUM_WAYS-1:0] victim_upper;
  logic [NUM_WAYS-1:0] victim_pick;
  logic [NUM_WAYS-1:0] victim_error_pick;
  logic [2:0]          victim_way;
  logic [2:0]          error_way;
  logic [2:0]          write_way;

  assign tag_pick          = first_one(tag_error);
  assign field_pick        = first_one(field_error);
  assign free_pick         = first_one(way_free);
  assign victim_upper      = way_usable & (8'hff << pointer);
  assign victim_pick       = (|victim_upper) ? first_one(victim_upper) : first_one(way_usable);
  assign victim_error_pick = (|field_error) ? field_pick : victim_pick;
  assign victim_way        = way_index(victim_pick);
  assign error_way         = (|tag_error) ? way_index(tag_pick) : way_index(field_pick);

  // Victim line and mask for the pending-eviction table
  dir_entry_t victim_entry;

  always_comb begin
    victim_entry = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (victim_error_pick[w]) begin
        victim_entry = victim_entry | way_entry[w];
      end
    end
  end

  assign alloc_load = s2_valid;
  assign alloc_line = {victim_entry.tag, s2_req.set};
  assign alloc_mask = (|field_error) ? '1 : victim_entry.presence;

  // Request decision
  logic op_read;
  logic op_evict;
  logic op_lookup;
  logic hit;
  logic tag_fault;
  logic field_fault;
  logic free_any;
  logic victim_any;
  logic repair_tag;
  logic repair_field;
  logic repair_done;
  logic sound;
  logic blocked;
  logic proceed;
  logic hit_done;
  logic miss_fill;
  logic miss_evict;
  logic evict_done;
  logic conflict;

  assign op_read      = (s2_req.op == OP_RD_SHARED[1:0]) | (s2_req.op == OP_RD_UNIQUE[1:0]);
  assign op_evict     = s2_req.op == OP_EVICT[1:0];
  assign op_lookup    = s2_req.op == OP_LOOKUP[1:0];
  assign hit          = |way_hit;
  assign tag_fault    = |tag_error;
  assign field_fault  = |field_error;
  assign free_any     = |way_free;
  assign victim_any   = |way_usable;

  assign repair_tag   = ~s2_req.malformed & tag_fault;
  assign repair_field = ~s2_req.malformed & ~tag_fault & field_fault;
  assign repair_done  = repair_field & pet_ready;
  assign sound        = ~s2_req.malformed & ~tag_fault & ~field_fault;
  assign blocked      = sound & pet_match;
  assign proceed      = sound & ~pet_match;
  assign hit_done     = proceed & hit;
  assign miss_fill    = proceed & op_read & ~hit & free_any;
  assign miss_evict   = proceed & op_read & ~hit & ~free_any & victim_any & pet_ready;
  assign evict_done   = miss_evict | repair_done;
  assign alloc_valid  = s2_valid & evict_done;

  assign conflict = s2_req.malformed
                  | tag_fault
                  | field_fault
                  | (blocked & ~op_evict)
                  | (proceed & op_read & ~hit & ~free_any & ~(victim_any & pet_ready));

  // Directory update of the request
  logic    write_needed;
  update_t write_kind;

  always_comb begin
    write_needed = 1'b0;
    write_kind   = UPD_FILL;
    write_way    = way_index(way_hit);
    if (repair_tag) begin
      write_needed = 1'b1;
      write_kind   = UPD_DISABLE;
      write_way    = way_index(tag_pick);
    end else if (repair_field) begin
      write_needed = pet_ready;
      write_kind   = UPD_CLEAR;
      write_way    = way_index(field_pick);
    end else if (hit_done) begin
      write_needed = ~op_lookup;
      if (op_evict) begin
        write_kind = UPD_DROP;
      end else if (s2_req.op == OP_RD_SHARED[1:0]) begin
        write_kind = UPD_SHARE;
      end
    end else if (miss_fill) begin
      write_needed = 1'b1;
      write_way    = way_index(free_pick);
    end else if (miss_evict) begin
      write_needed = 1'b1;
      write_way    = victim_way;
    end
  end

  // Response fields
  logic [2:0]           rsp_way;
  logic [NUM_CORES-1:0] rsp_presence;

  always_comb begin
    rsp_presence = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (way_hit[w]) begin
        rsp_presence = rsp_presence | way_entry[w].presence;
      end
    end
    if (!hit_done) begin
      rsp_presence = '0;
    end
  end

  assign rsp_way = (hit_done | miss_fill | miss_evict) ? write_way : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      rsp_data <= {s2_req.reqid, conflict, rsp_presence, rsp_way, hit_done};
    end else begin
      rsp_data <= '0;
    end
  end

  // Round-robin pointer, moved only by an allocation that evicts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (s2_valid && miss_evict) begin
      pointer <= victim_way + 3'd1;
    end
  end

  // Events and error log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lookup   <= 1'b0;
      event_hit      <= 1'b0;
      event_alloc    <= 1'b0;
      event_conflict <= 1'b0;
      event_parity   <= 1'b0;
      event_tag      <= 1'b0;
    end else begin
      event_lookup   <= s2_valid;
      event_hit      <= s2_valid & hit_done;
      event_alloc    <= s2_valid & (miss_fill | miss_evict);
      event_conflict <= s2_valid & conflict;
      event_parity   <= s2_valid & repair_done;
      event_tag      <= s2_valid & repair_tag;
    end
  end

  logic [1:0] error_field;

  always_comb begin
    if (tag_fault) begin
      error_field = FIELD_TAG;
    end else if (|(field_pick & presence_error)) begin
      error_field = FIELD_PRESENCE;
    end else begin
      error_field = FIELD_STATE;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      error_log <= {error_field, error_way, s2_req.set};
    end
  end

  // ==========================================================================
  // B+3: update word
  // ==========================================================================
  logic                       s3_valid;
  update_t                    s3_kind;
  logic [2:0]                 s3_way;
  logic [7:0]                 s3_set;
  logic [TAG_BITS-1:0]        s3_tag;
  logic [CORE_BITS-1:0]       s3_core;
  dir_entry_t [NUM_WAYS-1:0]  s3_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & write_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_kind  <= write_kind;
      s3_way   <= write_way;
      s3_set   <= s2_req.set;
      s3_tag   <= s2_req.tag;
      s3_core  <= s2_req.core;
      s3_entry <= way_entry;
    end
  end

  // The parity bits of the old entry are rebuilt, not read
  /* verilator lint_off UNUSEDSIGNAL */
  dir_entry_t           old_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  dir_entry_t           partner_entry;
  dir_entry_t           new_entry;
  logic [NUM_CORES-1:0] core_bit;
  logic [NUM_CORES-1:0] remaining;
  logic [1:0]           shared_state;

  assign old_entry     = s3_entry[s3_way];
  assign partner_entry = s3_entry[s3_way ^ 3'd1];
  assign core_bit      = NUM_CORES'(1) << s3_core;
  assign remaining     = old_entry.presence & ~core_bit;

  // An exclusive owner stays E when it reads its own line again
  assign shared_state = ((old_entry.state == ST_E) && (old_entry.presence == core_bit)) ? ST_E : ST_S;

  always_comb begin
    case (s3_kind)
      UPD_SHARE: begin
        new_entry = make_entry(s3_tag, old_entry.presence | core_bit, shared_state);
      end
      UPD_DROP: begin
        if (remaining == '0) begin
          new_entry = '0;
        end else begin
          new_entry = make_entry(old_entry.tag, remaining, old_entry.state);
        end
      end
      UPD_DISABLE: begin
        new_entry = make_entry('0, '0, ST_DISABLED);
      end
      UPD_CLEAR: begin
        new_entry = '0;
      end
      default: begin
        new_entry = make_entry(s3_tag, core_bit, ST_E);
      end
    endcase

    // Error injection flips the first parity bit of the chosen field
    case (inject)
      FIELD_TAG:      new_entry.tag_parity[0]      = ~new_entry.tag_parity[0];
      FIELD_PRESENCE: new_entry.presence_parity[0] = ~new_entry.presence_parity[0];
      FIELD_STATE:    new_entry.state_parity       = ~new_entry.state_parity;
      default:        ;
    endcase
  end

  assign inject_used = s3_valid & (inject != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_macro <= s3_way[2:1];
      s4_set   <= s3_set;
      s4_word  <= s3_way[0] ? {new_entry, partner_entry} : {partner_entry, new_entry};
    end
  end

  // ==========================================================================
  // Scheduler rules, simulation only
  // ==========================================================================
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

  logic s3_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_request <= 1'b0;
    end else begin
      s3_request <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_after_init: assert (!req_valid || init_done);
      a_spacing:    assert (!req_valid || (!s1_valid && !s3_request));
      a_same_set:   assert (!req_valid || !s2_valid || (req[7:0] != s2_req.set));
      a_one_access: assert (!(s1_valid && s4_valid));
    end
  end
`endif

endmodule
