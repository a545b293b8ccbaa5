// ============================================================================
// sf_tb_mesh.sv : mesh-stop model for the testbench
// ============================================================================
module sf_tb_mesh (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         mesh_snp_valid,
  input  logic [79:0]  mesh_snp_data,
  output logic         mesh_snp_credit,
  output logic         mesh_rsp_valid,
  output logic [15:0]  mesh_rsp_hdr,
  output logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_credit
);

  import sf_pkg::*;
  import sf_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Flit kinds
  // --------------------------------------------------------------------------
  localparam int ACK_CLEAN      = 0;
  localparam int ACK_DIRTY      = 1;
  localparam int BAD_CLEAN      = 2;
  localparam int BAD_DIRTY      = 3;
  localparam int BAD_BEAT1      = 4;
  localparam int LONE_BEAT0     = 5;
  localparam int BAD_PAIR       = 6;

  localparam int INJECT_STRANGER = 1;
  localparam int INJECT_BEAT1    = 2;
  localparam int INJECT_TWO_DIRTY = 3;
  localparam int INJECT_BEAT0    = 4;
  localparam int INJECT_PAIR     = 5;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int  snoop_buffers;
  int  credit_delay_min;
  int  credit_delay_max;
  bit  hold_snoop_credits;
  int  ack_delay;
  int  flit_percent;
  int  force_dirty;
  bit  junk_in_reset;
  bit  check_rotation;
  int  injections [$];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  bit           in_reset;
  longint       credit_due [$];
  longint       snoop_credits_given;
  longint       snoops_taken;
  int           response_credits;
  int           credit_arrived;
  longint       response_credits_total;
  longint       flits_sent;
  logic [79:0]  early_data [$];
  longint       early_time [$];

  longint        ack_due    [$];
  int            ack_kind   [$];
  logic [15:0]   ack_header [$];
  sf_ref_victim  ack_victim [$];

  bit            second_beat;
  bit            lone_pending;
  logic [15:0]   second_header;
  logic [255:0]  second_data;
  int            second_kind;
  sf_ref_victim  second_victim;

  sf_ref_victim  last_victim [NUM_BANKS];
  longint        stat_snoops;
  longint        stat_acks;
  longint        stat_dirty_acks;
  longint        last_dirty_at;
  longint        stat_credit_stalls;

  // Snoops taken, for the arbiter's round-robin bound
  localparam int ARBITER_SETTLE = 8;
  longint        taken_cycle [$];
  int            taken_bank  [$];
  longint        last_taken  [NUM_BANKS];
  int            rotation_worst;
  longint        rotation_checked;

  initial begin
    snoop_buffers      = 8;
    credit_delay_min   = 1;
    credit_delay_max   = 4;
    hold_snoop_credits = 1'b0;
    ack_delay          = 80;
    flit_percent       = 100;
    force_dirty        = 0;
    junk_in_reset      = 1'b0;
    mesh_snp_credit    = 1'b0;
    mesh_rsp_valid     = 1'b0;
    mesh_rsp_hdr       = '0;
    mesh_rsp_data      = '0;
    stat_snoops        = 0;
    stat_acks          = 0;
    stat_dirty_acks    = 0;
    stat_credit_stalls = 0;
    check_rotation     = 1'b0;
    rotation_worst     = 0;
    rotation_checked   = 0;
    clear_state();
  end

  function automatic void clear_state();
    in_reset               = 1'b1;
    credit_due.delete();
    snoop_credits_given    = 0;
    snoops_taken           = 0;
    response_credits       = 0;
    credit_arrived         = 0;
    response_credits_total = 0;
    flits_sent             = 0;
    early_data.delete();
    early_time.delete();
    ack_due.delete();
    ack_kind.delete();
    ack_header.delete();
    ack_victim.delete();
    second_beat = 1'b0;
    lone_pending = 1'b0;
    taken_cycle.delete();
    taken_bank.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      last_victim[b] = null;
      last_taken[b]  = -1;
    end
  endfunction

  function automatic bit idle();
    return ack_due.size() == 0 && !second_beat && early_data.size() == 0;
  endfunction

  function automatic int outstanding_snoop_credits();
    return int'(snoop_credits_given - snoops_taken);
  endfunction

  // --------------------------------------------------------------------------
  // Queues kept in order of due cycle
  // --------------------------------------------------------------------------
  function automatic void add_ack(longint due, int kind, logic [15:0] header, sf_ref_victim victim);
    int place;
    place = ack_due.size();
    while (place > 0 && ack_due[place - 1] > due) begin
      place--;
    end
    ack_due.insert(place, due);
    ack_kind.insert(place, kind);
    ack_header.insert(place, header);
    ack_victim.insert(place, victim);
  endfunction

  function automatic void add_credit(longint due);
    int place;
    place = credit_due.size();
    while (place > 0 && credit_due[place - 1] > due) begin
      place--;
    end
    credit_due.insert(place, due);
  endfunction

  function automatic logic [15:0] header(int bank, int entry, int core, bit data, bit beat);
    return {beat, data, 5'(core), 6'(entry), 3'(bank)};
  endfunction

  function automatic int other_core(logic [31:0] mask, int core);
    for (int c = 0; c < NUM_CORES; c++) begin
      if (mask[c] && c != core) begin
        return c;
      end
    end
    return core;
  endfunction

  // A flit that the bench sends on its own, outside any snoop
  function automatic void add_stray(int bank, int entry, int core, int kind);
    add_ack(cycle, kind, header(bank, entry, core, kind == BAD_DIRTY || kind == BAD_BEAT1,
                                kind == BAD_BEAT1), null);
  endfunction

  // Acknowledgments of one victim moved to a new cycle, or dropped
  function automatic void retime(sf_ref_victim victim, longint due);
    int          kinds   [$];
    logic [15:0] headers [$];
    for (int i = ack_due.size() - 1; i >= 0; i--) begin
      if (ack_victim[i] == victim) begin
        kinds.push_front(ack_kind[i]);
        headers.push_front(ack_header[i]);
        ack_due.delete(i);
        ack_kind.delete(i);
        ack_header.delete(i);
        ack_victim.delete(i);
      end
    end
    if (due >= 0) begin
      foreach (kinds[i]) begin
        add_ack(due, kinds[i], headers[i], victim);
      end
    end
  endfunction

  function automatic void add_flit(longint due, int kind, int bank, int entry, int core, bit data, bit beat,
                                   sf_ref_victim victim);
    add_ack(due, kind, header(bank, entry, core, data, beat), victim);
  endfunction

  // --------------------------------------------------------------------------
  // Snoops
  // --------------------------------------------------------------------------
  function automatic bit accept_snoop(logic [79:0] snoop, longint seen);
    sf_ref_victim victim;
    int           bank;
    int           first;
    int           second;
    int           stranger;
    int           kind;
    int           injection;
    victim = reference.snoop_seen(snoop, seen);
    if (victim == null) begin
      return 1'b0;
    end
    bank = victim.bank;
    last_victim[bank] = victim;
    stat_snoops++;
    if (check_rotation) begin
      check_wait(victim, seen);
    end
    last_taken[bank] = seen;

    first  = -1;
    second = -1;
    stranger = -1;
    for (int c = 0; c < NUM_CORES; c++) begin
      if (victim.mask[c] && first < 0) begin
        first = c;
      end else if (victim.mask[c] && second < 0) begin
        second = c;
      end
      if (!victim.mask[c] && stranger < 0) begin
        stranger = c;
      end
    end
    if (force_dirty > 0 && victim.dirty_core < 0) begin
      force_dirty--;
      victim.dirty_core = first;
      for (int i = 0; i < 16; i++) begin
        victim.data[32*i +: 32] = $urandom();
      end
    end

    // Protocol faults aimed at this entry while it is pending
    injection = 0;
    if (injections.size() > 0) begin
      injection = injections.pop_front();
      if ((injection == INJECT_STRANGER && stranger < 0)
          || ((injection == INJECT_TWO_DIRTY || injection == INJECT_PAIR) && second < 0)) begin
        injections.push_front(injection);
        injection = 0;
      end
    end
    if (injection == INJECT_TWO_DIRTY && victim.dirty_core != first) begin
      victim.dirty_core = first;
      for (int i = 0; i < 16; i++) begin
        victim.data[32*i +: 32] = $urandom();
      end
    end
    if (injection == INJECT_STRANGER) begin
      add_ack(seen + 10, BAD_CLEAN, header(bank, victim.entry, stranger, 1'b0, 1'b0), victim);
    end
    if (injection == INJECT_BEAT1) begin
      add_ack(seen + 10, BAD_BEAT1, header(bank, victim.entry, first, 1'b1, 1'b1), victim);
    end
    // A beat 0 of one core followed by a beat 1 of another: the beat 0 is
    // released and the beat 1 is an error.
    if (injection == INJECT_PAIR) begin
      add_ack(seen + 10, BAD_PAIR, header(bank, victim.entry, first, 1'b1, 1'b0), victim);
    end
    if (injection == INJECT_BEAT0) begin
      add_ack(seen + 10, LONE_BEAT0, header(bank, victim.entry, first, 1'b1, 1'b0), victim);
    end

    // The second dirty acknowledgment follows the first and comes ahead of
    // its own core's clean one, so that core is still in the mask.
    for (int c = 0; c < NUM_CORES; c++) begin
      if (victim.mask[c]) begin
        kind = (c == victim.dirty_core) ? ACK_DIRTY : ACK_CLEAN;
        add_ack(seen + ack_delay, kind, header(bank, victim.entry, c, kind == ACK_DIRTY, 1'b0), victim);
        if (kind == ACK_DIRTY && injection == INJECT_TWO_DIRTY) begin
          add_ack(seen + ack_delay, BAD_DIRTY,
                  header(bank, victim.entry, second, 1'b1, 1'b0), victim);
        end
      end
    end
    return 1'b1;
  endfunction

  // A snoop waits from a few cycles after its evicting response, or from
  // its own bank's previous snoop, whichever is later. The skid queue of
  // every bank holds its next snoop, so the bank is waiting all along.
  function automatic void check_wait(sf_ref_victim victim, longint seen);
    longint start;
    int     others;
    start = victim.allocated + ARBITER_SETTLE;
    if (last_taken[victim.bank] >= start) begin
      start = last_taken[victim.bank] + 1;
    end
    others = 0;
    foreach (taken_cycle[i]) begin
      if (taken_cycle[i] >= start && taken_cycle[i] < seen && taken_bank[i] != victim.bank) begin
        others++;
      end
    end
    rotation_checked++;
    if (others > rotation_worst) begin
      rotation_worst = others;
    end
    if (others > NUM_BANKS - 1) begin
      reference.fail($sformatf("cycle %0d: snoop of bank %0d entry %0d left behind %0d snoops of other banks since cycle %0d",
                               seen, victim.bank, victim.entry, others, start));
    end
  endfunction

  task automatic take_snoop();
    logic [79:0] keep_data [$];
    longint      keep_time [$];
    if (mesh_snp_valid !== 1'b1) begin
      if (mesh_snp_valid !== 1'b0) begin
        reference.fail($sformatf("cycle %0d: mesh_snp_valid is unknown", cycle));
      end
    end else begin
      if (snoop_credits_given - snoops_taken <= 0) begin
        reference.fail($sformatf("cycle %0d: snoop %h sent without a credit", cycle, mesh_snp_data));
      end
      snoops_taken++;
      if (hold_snoop_credits) begin
        add_credit(64'h7FFF_FFFF_FFFF_FFFF);
      end else begin
        add_credit(cycle + longint'($urandom_range(credit_delay_max, credit_delay_min)));
      end
      early_data.push_back(mesh_snp_data);
      early_time.push_back(cycle);
      taken_cycle.push_back(cycle);
      taken_bank.push_back(int'(mesh_snp_data[46:44]));
      if (taken_cycle.size() > 512) begin
        void'(taken_cycle.pop_front());
        void'(taken_bank.pop_front());
      end
    end

    // A snoop can reach the port in the cycle of its evicting response
    foreach (early_data[i]) begin
      if (!accept_snoop(early_data[i], early_time[i])) begin
        if (cycle - early_time[i] > 8) begin
          reference.fail($sformatf("cycle %0d: snoop %h matches no eviction", early_time[i], early_data[i]));
        end else begin
          keep_data.push_back(early_data[i]);
          keep_time.push_back(early_time[i]);
        end
      end
    end
    early_data = keep_data;
    early_time = keep_time;
  endtask

  function automatic void release_held_credits();
    foreach (credit_due[i]) begin
      if (credit_due[i] == 64'h7FFF_FFFF_FFFF_FFFF) begin
        credit_due[i] = cycle + longint'(i);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Response flits
  // --------------------------------------------------------------------------
  task automatic send_flit();
    int           kind;
    logic [15:0]  flit_header;
    sf_ref_victim victim;
    int           needed;
    mesh_rsp_valid <= 1'b0;
    mesh_rsp_hdr   <= 16'($urandom);
    mesh_rsp_data  <= {8{$urandom}};

    if (second_beat) begin
      second_beat = 1'b0;
      response_credits--;
      flits_sent++;
      mesh_rsp_valid <= 1'b1;
      mesh_rsp_hdr   <= second_header;
      mesh_rsp_data  <= second_data;
      if (second_kind == ACK_DIRTY) begin
        second_victim.lines_at_ready = reference.wb_started[second_victim.bank];
        reference.ack_seen(second_victim, int'(second_header[13:9]), cycle);
        stat_acks++;
        stat_dirty_acks++;
        last_dirty_at = cycle;
      end else begin
        reference.protocol_error(int'(second_header[2:0]));
      end
      return;
    end

    if (lone_pending) begin
      lone_pending = 1'b0;
      return;
    end
    if (ack_due.size() == 0 || ack_due[0] > cycle || $urandom_range(99) >= flit_percent) begin
      return;
    end
    kind   = ack_kind[0];
    needed = (kind == ACK_DIRTY || kind == BAD_DIRTY || kind == BAD_PAIR) ? 2 : 1;
    if (response_credits - credit_arrived < needed) begin
      stat_credit_stalls++;
      return;
    end
    void'(ack_due.pop_front());
    void'(ack_kind.pop_front());
    flit_header = ack_header.pop_front();
    victim      = ack_victim.pop_front();
    response_credits--;
    flits_sent++;
    mesh_rsp_valid <= 1'b1;
    mesh_rsp_hdr   <= flit_header;
    if (kind == ACK_DIRTY || kind == BAD_DIRTY || kind == BAD_PAIR || kind == LONE_BEAT0) begin
      reference.dirty_beat0(int'(flit_header[2:0]), victim, kind == ACK_DIRTY, cycle);
    end
    case (kind)
      ACK_CLEAN: begin
        reference.ack_seen(victim, int'(flit_header[13:9]), cycle);
        stat_acks++;
      end
      ACK_DIRTY, BAD_DIRTY: begin
        second_beat   = 1'b1;
        second_kind   = kind;
        second_header = flit_header | 16'h8000;
        second_victim = victim;
        if (kind == ACK_DIRTY) begin
          mesh_rsp_data <= victim.data[255:0];
          second_data    = victim.data[511:256];
        end else begin
          mesh_rsp_data <= {8{$urandom}};
          second_data    = {8{$urandom}};
        end
      end
      BAD_PAIR: begin
        second_beat   = 1'b1;
        second_kind   = kind;
        second_header = header(int'(flit_header[2:0]), int'(flit_header[8:3]),
                               other_core(victim.mask, int'(flit_header[13:9])), 1'b1, 1'b1);
        second_victim = victim;
        second_data   = {8{$urandom}};
      end
      LONE_BEAT0: begin
        // Nothing follows in the next cycle; the block releases the slot
        lone_pending = 1'b1;
      end
      default: begin
        reference.protocol_error(int'(flit_header[2:0]));
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst_n) begin
      clear_state();
      mesh_snp_credit <= junk_in_reset ? 1'($urandom) : 1'b0;
      mesh_rsp_valid  <= junk_in_reset ? 1'($urandom) : 1'b0;
      mesh_rsp_hdr    <= 16'($urandom);
      mesh_rsp_data   <= {8{$urandom}};
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        for (int i = 0; i < snoop_buffers; i++) begin
          add_credit(cycle + longint'(i));
        end
      end

      credit_arrived = 0;
      if (mesh_rsp_credit === 1'b1) begin
        credit_arrived = 1;
        response_credits++;
        response_credits_total++;
        if (response_credits > MESH_RSP_CREDITS) begin
          reference.fail($sformatf("cycle %0d: %0d mesh response credits held, more than %0d",
                                   cycle, response_credits, MESH_RSP_CREDITS));
        end
      end else if (mesh_rsp_credit !== 1'b0) begin
        reference.fail($sformatf("cycle %0d: mesh_rsp_credit is unknown", cycle));
      end

      take_snoop();

      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        snoop_credits_given++;
        mesh_snp_credit <= 1'b1;
      end else begin
        mesh_snp_credit <= 1'b0;
      end

      send_flit();
    end
  end

endmodule
