// ============================================================================
// sf_ref_pkg.sv : reference model of the snoop filter
// ============================================================================
package sf_ref_pkg;

  import sf_pkg::*;

  // ------------------------------------------------------------------------
  // Sizes and windows
  // ------------------------------------------------------------------------
  localparam int PET_ENTRIES  = 48;
  localparam int DLB_LOW_MARK = 12;

  // A release at the ports reaches the bank's match a few cycles later. A
  // release this close before a response cannot have been seen by it, and
  // one older than FREE_WINDOW must have been.
  localparam int FREE_SEEN    = 3;
  localparam int FREE_WINDOW  = 24;

  // Dirty slots change state a few cycles after the flit or writeback beat
  // at the ports. Within SLOT_SETTLE cycles of such an event the slot is
  // taken as either state, so only settled slots decide an expected order.
  localparam int SLOT_SETTLE  = 12;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] REG_ECC_CORR    = 12'h00C;
  localparam logic [11:0] REG_ECC_UNCORR  = 12'h010;
  localparam logic [11:0] REG_MALFORMED   = 12'h014;
  localparam logic [11:0] REG_ECC_LOG     = 12'h018;
  localparam logic [31:0] ID_VALUE        = 32'h5346_0100;

  localparam int W_LOOKUPS     = 0;
  localparam int W_HITS        = 1;
  localparam int W_ALLOCATIONS = 2;
  localparam int W_EVICTIONS   = 3;
  localparam int W_CONFLICTS   = 4;
  localparam int W_PARITY      = 5;
  localparam int W_TAG         = 6;
  localparam int W_PROTOCOL    = 7;
  localparam int W_STATUS      = 8;
  localparam int W_ERROR_LOG   = 9;
  localparam int W_INJECT      = 10;

  localparam logic [1:0] FIELD_TAG      = 2'd1;
  localparam logic [1:0] FIELD_PRESENCE = 2'd2;
  localparam logic [1:0] FIELD_STATE    = 2'd3;

  function automatic logic [11:0] bank_reg(input int bank, input int word);
    return 12'h100 + 12'(bank * 'h40) + 12'(word * 4);
  endfunction

  function automatic logic [39:0] make_la(input logic [3:0] slice, input int bank, input int set,
                                          input logic [24:0] tag);
    return {tag, 8'(set), 3'(bank), slice};
  endfunction

  function automatic int popcount32(input logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // SECDED decoder, as the front end must apply it
  // ------------------------------------------------------------------------
  typedef enum int { ECC_CLEAN, ECC_CORRECTED, ECC_FATAL } ecc_outcome_t;

  function automatic ecc_outcome_t ecc_decode(input logic [71:0] word, output logic [63:0] payload,
                                              output logic [7:0] syndrome_parity);
    logic [7:0] recomputed;
    logic [6:0] syndrome;
    logic       parity;
    int         data_bit;
    payload  = word[63:0];
    recomputed = secded_check(word[63:0]);
    syndrome = word[70:64] ^ recomputed[6:0];
    parity   = ^word;
    syndrome_parity = {parity, syndrome};
    if (!parity && syndrome == 0) begin
      return ECC_CLEAN;
    end
    if (!parity) begin
      return ECC_FATAL;
    end
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
      return ECC_CORRECTED;
    end
    data_bit = -1;
    for (int i = 0; i < 64; i++) begin
      if (secded_code(i) == syndrome) begin
        data_bit = i;
      end
    end
    if (data_bit < 0) begin
      return ECC_FATAL;
    end
    payload[data_bit] = ~payload[data_bit];
    return ECC_CORRECTED;
  endfunction

  // ------------------------------------------------------------------------
  // One request as the tag pipeline sends it
  // ------------------------------------------------------------------------
  class sf_ref_request;
    logic [3:0]  op;
    logic [4:0]  core;
    logic [10:0] id;
    logic [39:0] la;
    logic [3:0]  rsvd;
    logic [71:0] flip;
    bit          retry;

    logic [63:0] payload;
    logic [7:0]  syndrome_parity;
    ecc_outcome_t outcome;
    bit          malformed;
    int          bank;
    longint      sent;
    longint      first_sent;
    longint      answered;
    int          tries;
    bit          done;
    bit          conflicted;
    longint      ready_at;
    bit          bank_idle;
    logic [47:0] response;

    function new();
      flip  = '0;
      rsvd  = '0;
      retry = 1'b1;
      done  = 1'b0;
      tries = 0;
    endfunction

    function logic [63:0] raw_payload();
      return {rsvd, la, id, core, op};
    endfunction

    function logic [71:0] wire_word();
      logic [63:0] data;
      data = raw_payload();
      return {secded_check(data), data} ^ flip;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // One pending eviction, from the evicting response until it is freed
  // ------------------------------------------------------------------------
  class sf_ref_victim;
    int          bank;
    logic [39:0] la;
    logic [31:0] mask;
    logic [31:0] remaining;
    int          entry;
    longint      allocated;
    longint      snooped;
    longint      done_at;
    bit          freed;
    bit          forced;
    int          dirty_core;
    logic [511:0] data;
    int          wb_beats;
    longint      wb_done_at;
    longint      lines_at_ready;
    int          slot;

    function new();
      entry      = -1;
      snooped    = -1;
      done_at    = -1;
      freed      = 1'b0;
      forced     = 1'b0;
      dirty_core = -1;
      wb_beats   = 0;
      wb_done_at = -1;
      lines_at_ready = -1;
      slot       = -1;
    endfunction

    function bit complete();
      return remaining == 0 && (dirty_core < 0 || wb_beats == 2);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Expected value of a register: a closed range
  // ------------------------------------------------------------------------
  typedef struct {
    longint low;
    longint high;
  } span_t;

  // ------------------------------------------------------------------------
  // Directory, pending evictions, core caches and registers
  // ------------------------------------------------------------------------
  class sf_ref_model;

    logic [3:0]  slice;
    int          errors;
    int          error_limit;

    // Directory
    logic [24:0] dir_tag      [NUM_BANKS][NUM_SETS][NUM_WAYS];
    logic [31:0] dir_presence [NUM_BANKS][NUM_SETS][NUM_WAYS];
    logic [1:0]  dir_state    [NUM_BANKS][NUM_SETS][NUM_WAYS];
    logic [1:0]  dir_fault    [NUM_BANKS][NUM_SETS][NUM_WAYS];
    int          pointer      [NUM_BANKS];

    // Pending evictions
    sf_ref_victim victim_of_line [logic [39:0]];
    sf_ref_victim victim_of_entry [int];
    sf_ref_victim bank_victims [NUM_BANKS][$];

    // Dirty-line buffer of each bank, placed from the flits at the ports
    bit           slot_busy    [NUM_BANKS][DLB_SLOTS];
    sf_ref_victim slot_line    [NUM_BANKS][DLB_SLOTS];
    longint       slot_ready   [NUM_BANKS][DLB_SLOTS];
    longint       slot_freed   [NUM_BANKS][DLB_SLOTS];
    bit           slots_known  [NUM_BANKS];
    int           slots_held   [NUM_BANKS];
    longint       slots_quiet  [NUM_BANKS];
    int           wb_pointer   [NUM_BANKS];
    longint       wb_last_done [NUM_BANKS];
    string        slot_trace   [NUM_BANKS];

    // Core caches: 1 shared, 2 exclusive clean, 3 exclusive modified
    int          holding [NUM_CORES][logic [39:0]];
    int          dirty_percent;
    int          stray_dirty_percent;

    // Registers
    longint      lookups      [NUM_BANKS];
    longint      hits_low     [NUM_BANKS];
    longint      hits_high    [NUM_BANKS];
    longint      allocations  [NUM_BANKS];
    longint      evictions    [NUM_BANKS];
    longint      wb_started   [NUM_BANKS];
    int          wb_wait_worst;
    longint      conflicts    [NUM_BANKS];
    longint      parity_errs  [NUM_BANKS];
    longint      tag_errs     [NUM_BANKS];
    longint      proto_errs   [NUM_BANKS];
    logic [12:0] error_log    [NUM_BANKS];
    logic [1:0]  inject       [NUM_BANKS];
    bit          inject_armed [NUM_BANKS];
    longint      ecc_corrected;
    longint      ecc_fatal;
    longint      malformed_count;
    logic [7:0]  ecc_log;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;

    // Statistics
    longint      stat_hits;
    longint      stat_misses;
    longint      stat_allocs;
    longint      stat_evicts;
    longint      stat_conflicts;
    longint      stat_dirty;
    longint      stat_snoop_wait;
    longint      stat_residency;
    longint      stat_completed;
    longint      stat_full_conflicts;
    longint      stat_busy_conflicts;
    longint      stat_order_checked;
    longint      stat_order_decided;
    longint      stat_slots_lost;

    function new(logic [3:0] slice_id);
      slice               = slice_id;
      errors              = 0;
      error_limit         = 1;
      dirty_percent       = 50;
      stray_dirty_percent = 5;
      irq_enable          = '0;
      wb_wait_worst       = 0;
      stat_order_checked  = 0;
      stat_order_decided  = 0;
      stat_slots_lost     = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR: %s", message);
    endfunction

    // ----------------------------------------------------------------------
    // Core reset: the directory is cleared and everything in flight is lost
    // ----------------------------------------------------------------------
    function void core_reset();
      foreach (dir_state[b, s, w]) begin
        dir_tag[b][s][w]      = '0;
        dir_presence[b][s][w] = '0;
        dir_state[b][s][w]    = ST_I;
        dir_fault[b][s][w]    = 2'd0;
      end
      victim_of_line.delete();
      victim_of_entry.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_victims[b].delete();
        pointer[b]      = 0;
        lookups[b]      = 0;
        hits_low[b]     = 0;
        hits_high[b]    = 0;
        allocations[b]  = 0;
        evictions[b]    = 0;
        wb_started[b]   = 0;
        conflicts[b]    = 0;
        parity_errs[b]  = 0;
        tag_errs[b]     = 0;
        proto_errs[b]   = 0;
        error_log[b]    = '0;
        inject[b]       = '0;
        inject_armed[b] = 1'b0;
        clear_slots(b);
        slots_held[b]   = 0;
        slots_quiet[b]  = -1_000_000;
        wb_pointer[b]   = 0;
        wb_last_done[b] = -1_000_000;
      end
      for (int c = 0; c < NUM_CORES; c++) begin
        holding[c].delete();
      end
      ecc_corrected   = 0;
      ecc_fatal       = 0;
      malformed_count = 0;
      ecc_log         = '0;
      irq_status      = '0;
    endfunction

    function void axi_reset();
      irq_enable = '0;
    endfunction

    // ----------------------------------------------------------------------
    // Front end: decode and count a request as it crosses the port
    // ----------------------------------------------------------------------
    function void request_sent(sf_ref_request request, longint now);
      logic [63:0] payload;
      request.outcome = ecc_decode(request.wire_word(), payload, request.syndrome_parity);
      request.payload = payload;
      request.sent    = now;
      if (request.tries == 0) begin
        request.first_sent = now;
      end
      request.tries++;
      request.bank = int'(payload[RQ_LA_LO+6:RQ_LA_LO+4]);
      if (request.outcome == ECC_FATAL) begin
        ecc_fatal++;
        ecc_log = request.syndrome_parity;
        irq_status[0] = 1'b1;
        request.malformed = 1'b0;
        return;
      end
      if (request.outcome == ECC_CORRECTED) begin
        ecc_corrected++;
      end
      request.malformed = payload[3:0] > OP_EVICT || payload[63:60] != 0
                          || payload[RQ_LA_LO+3:RQ_LA_LO] != slice;
      if (request.malformed) begin
        malformed_count++;
      end
      if (!request.malformed && payload[3:0] == OP_EVICT) begin
        holding[payload[8:4]].delete(payload[59:20]);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Pending evictions
    // ----------------------------------------------------------------------
    function void release_victim(sf_ref_victim victim);
      if (victim.freed) begin
        return;
      end
      victim.freed = 1'b1;
      if (victim_of_line.exists(victim.la) && victim_of_line[victim.la] == victim) begin
        victim_of_line.delete(victim.la);
      end
      if (victim.entry >= 0 && victim_of_entry.exists(victim.bank * 64 + victim.entry)
          && victim_of_entry[victim.bank * 64 + victim.entry] == victim) begin
        victim_of_entry.delete(victim.bank * 64 + victim.entry);
      end
    endfunction

    function void prune(int bank, longint now);
      sf_ref_victim kept [$];
      for (int i = 0; i < bank_victims[bank].size(); i++) begin
        sf_ref_victim victim;
        victim = bank_victims[bank][i];
        if (!victim.freed && victim.done_at >= 0 && now - victim.done_at > FREE_WINDOW) begin
          release_victim(victim);
        end
        if (!victim.freed) begin
          kept.push_back(victim);
        end
      end
      bank_victims[bank] = kept;
    endfunction

    // 0 free for a response at t, 1 may still be pending, 2 surely pending
    function int victim_hold(sf_ref_victim victim, longint now);
      if (victim.freed) begin
        return 0;
      end
      if (victim.done_at < 0 || victim.done_at >= now - FREE_SEEN) begin
        return 2;
      end
      if (now - victim.done_at > FREE_WINDOW) begin
        return 0;
      end
      return 1;
    endfunction

    function void check_done(sf_ref_victim victim, longint now);
      if (victim.done_at < 0 && victim.snooped >= 0 && victim.complete()) begin
        victim.done_at = now;
        evictions[victim.bank]++;
        stat_snoop_wait += victim.snooped - victim.allocated;
        stat_residency  += now - victim.allocated;
        stat_completed++;
      end
    endfunction

    function sf_ref_victim add_victim(int bank, logic [39:0] la, logic [31:0] mask, bit forced,
                                      longint now);
      sf_ref_victim victim;
      victim = new();
      victim.bank      = bank;
      victim.la        = la;
      victim.mask      = mask;
      victim.remaining = mask;
      victim.allocated = now;
      victim.forced    = forced;
      if (victim_of_line.exists(la)) begin
        fail($sformatf("model: line %h evicted while still pending", la));
      end
      victim_of_line[la] = victim;
      bank_victims[bank].push_back(victim);
      stat_evicts++;
      return victim;
    endfunction

    // ----------------------------------------------------------------------
    // Snoop leaving the block. Returns the victim, or null to try again in
    // a later cycle if its evicting response has not been checked yet.
    // ----------------------------------------------------------------------
    function sf_ref_victim snoop_seen(logic [79:0] snoop, longint now);
      logic [39:0]  la;
      logic [31:0]  mask;
      int           entry;
      int           bank;
      sf_ref_victim victim;
      sf_ref_victim previous;
      int           modified_core;
      la    = snoop[79:40];
      mask  = snoop[39:8];
      entry = int'(snoop[7:2]);
      bank  = int'(la[6:4]);
      if (snoop[1:0] != 2'b01) begin
        fail($sformatf("snoop opcode %0d, expected 1", snoop[1:0]));
      end
      if (la[3:0] != slice) begin
        fail($sformatf("snoop line %h does not carry slice %0d", la, slice));
      end
      if (entry >= PET_ENTRIES) begin
        fail($sformatf("snoop entry %0d beyond %0d entries", entry, PET_ENTRIES));
      end
      if (!victim_of_line.exists(la) || victim_of_line[la].snooped >= 0) begin
        return null;
      end
      victim = victim_of_line[la];
      if (victim.mask != mask) begin
        fail($sformatf("snoop for %h has mask %h, expected %h", la, mask, victim.mask));
      end
      if (victim_of_entry.exists(bank * 64 + entry)) begin
        previous = victim_of_entry[bank * 64 + entry];
        if (previous.done_at < 0) begin
          fail($sformatf("bank %0d entry %0d reused for %h while %h is pending",
                         bank, entry, la, previous.la));
        end
        release_victim(previous);
      end
      victim.entry   = entry;
      victim.snooped = now;
      victim_of_entry[bank * 64 + entry] = victim;

      // One modified copy at most; a clean sharer may still return data
      // because a downgrade by the LLC can be in flight.
      modified_core = -1;
      for (int c = 0; c < NUM_CORES; c++) begin
        if (mask[c] && holding[c].exists(la) && holding[c][la] == 3) begin
          modified_core = c;
        end
      end
      if (modified_core < 0 && $urandom_range(99) < stray_dirty_percent) begin
        for (int c = 0; c < NUM_CORES; c++) begin
          if (mask[c] && modified_core < 0 && holding[c].exists(la)) begin
            modified_core = c;
          end
        end
      end
      if (modified_core >= 0) begin
        victim.dirty_core = modified_core;
        for (int i = 0; i < 16; i++) begin
          victim.data[32*i +: 32] = $urandom();
        end
        stat_dirty++;
      end
      for (int c = 0; c < NUM_CORES; c++) begin
        if (mask[c]) begin
          holding[c].delete(la);
        end
      end
      return victim;
    endfunction

    // ----------------------------------------------------------------------
    // Acknowledgment consumed by the block (clean flit or second dirty beat)
    // ----------------------------------------------------------------------
    function void ack_seen(sf_ref_victim victim, int core, longint now);
      if (!victim.remaining[core]) begin
        fail($sformatf("bench: second acknowledgment of core %0d for %h", core, victim.la));
      end
      victim.remaining[core] = 1'b0;
      check_done(victim, now);
    endfunction

    function void protocol_error(int bank);
      proto_errs[bank]++;
      irq_status[2] = 1'b1;
    endfunction

    // ----------------------------------------------------------------------
    // Dirty-line slots: the lowest free slot takes a beat 0, and ready slots
    // leave in round-robin order of slot number after the last one written
    // back. A beat 0 that finds an unsettled slot below the lowest settled
    // free one leaves the bank's placement unknown until its buffer empties.
    // ----------------------------------------------------------------------
    function void clear_slots(int bank);
      slots_known[bank] = 1'b1;
      for (int s = 0; s < DLB_SLOTS; s++) begin
        slot_busy[bank][s]  = 1'b0;
        slot_line[bank][s]  = null;
        slot_ready[bank][s] = -1;
        slot_freed[bank][s] = -1_000_000;
      end
    endfunction

    function void dirty_beat0(int bank, sf_ref_victim victim, bit commit, longint now);
      int chosen;
      bit unsure;
      if (!slots_known[bank] && slots_held[bank] == 0 && now - slots_quiet[bank] >= SLOT_SETTLE) begin
        clear_slots(bank);
      end
      chosen = -1;
      unsure = 1'b0;
      if (slots_known[bank]) begin
        for (int s = 0; s < DLB_SLOTS && chosen < 0; s++) begin
          if (!slot_busy[bank][s]) begin
            if (now - slot_freed[bank][s] >= SLOT_SETTLE) begin
              chosen = s;
            end else begin
              unsure = 1'b1;
            end
          end
        end
        if (chosen < 0 || unsure) begin
          slots_known[bank] = 1'b0;
          stat_slots_lost++;
          chosen = -1;
        end
      end

      if (commit) begin
        slots_held[bank]++;
        victim.slot = chosen;
        if (chosen >= 0) begin
          slot_busy[bank][chosen]  = 1'b1;
          slot_line[bank][chosen]  = victim;
          slot_ready[bank][chosen] = now + 1;
        end
      end else begin
        if (chosen >= 0) begin
          slot_freed[bank][chosen] = now + 1;
        end
        if (now + 1 > slots_quiet[bank]) begin
          slots_quiet[bank] = now + 1;
        end
      end
    endfunction

    // Beat 0 of a writeback: no settled ready slot may lie between the
    // pointer and the slot written back
    function void writeback_order(sf_ref_victim victim, longint now);
      int bank;
      int slot;
      int waiting;
      bank = victim.bank;
      slot = victim.slot;
      if (slots_known[bank] && slot >= 0 && slot_line[bank][slot] != victim) begin
        fail($sformatf("model: writeback of %h, whose slot %0d holds another line", victim.la, slot));
      end
      if (slots_known[bank] && slot >= 0 && wb_pointer[bank] >= 0) begin
        stat_order_checked++;
        waiting = 0;
        for (int s = 0; s < DLB_SLOTS; s++) begin
          if (s != slot && slot_busy[bank][s] && slot_ready[bank][s] + SLOT_SETTLE <= wb_last_done[bank]) begin
            waiting++;
          end
        end
        if (waiting > 0) begin
          stat_order_decided++;
        end
        for (int k = 0; k < DLB_SLOTS; k++) begin
          int s;
          s = (wb_pointer[bank] + k) % DLB_SLOTS;
          if (s == slot) begin
            break;
          end
          if (slot_busy[bank][s] && slot_ready[bank][s] + SLOT_SETTLE <= wb_last_done[bank]) begin
            fail($sformatf("bank %0d wrote back %h from slot %0d ahead of %h, ready in slot %0d since cycle %0d, with the round robin at slot %0d",
                           bank, victim.la, slot, slot_line[bank][s].la, s, slot_ready[bank][s],
                           wb_pointer[bank]));
            break;
          end
        end
      end
      slot_trace[bank] = {slot_trace[bank], $sformatf(" %0d", slot)};
      wb_pointer[bank] = slot >= 0 ? (slot + 1) % DLB_SLOTS : -1;
    endfunction

    function void writeback_finished(sf_ref_victim victim, longint now);
      int bank;
      bank = victim.bank;
      if (slots_held[bank] > 0) begin
        slots_held[bank]--;
      end
      if (slots_known[bank] && victim.slot >= 0 && slot_line[bank][victim.slot] == victim) begin
        slot_busy[bank][victim.slot]  = 1'b0;
        slot_line[bank][victim.slot]  = null;
        slot_freed[bank][victim.slot] = now;
      end
      slots_quiet[bank]  = now;
      wb_last_done[bank] = now;
    endfunction

    // ----------------------------------------------------------------------
    // Writeback beat accepted by the home agent
    // ----------------------------------------------------------------------
    function void writeback_seen(logic [47:0] header, logic [255:0] data, longint now);
      logic [39:0]  la;
      int           beat;
      int           core;
      sf_ref_victim victim;
      la   = header[39:0];
      core = int'(header[44:40]);
      beat = int'(header[45]);
      if (header[47:46] != 2'b00) begin
        fail($sformatf("writeback header %h has reserved bits set", header));
      end
      if (!victim_of_line.exists(la)) begin
        fail($sformatf("writeback of %h, which is not a pending victim", la));
        return;
      end
      victim = victim_of_line[la];
      if (victim.dirty_core < 0) begin
        fail($sformatf("writeback of %h, which returned no dirty data", la));
        return;
      end
      if (victim.dirty_core != core) begin
        fail($sformatf("writeback of %h names core %0d, expected %0d", la, core, victim.dirty_core));
      end
      if (beat != victim.wb_beats) begin
        fail($sformatf("writeback of %h: beat %0d where beat %0d was due", la, beat, victim.wb_beats));
        return;
      end
      if (victim.remaining[victim.dirty_core]) begin
        fail($sformatf("writeback of %h before its dirty acknowledgment", la));
      end
      if (data != victim.data[256*beat +: 256]) begin
        fail($sformatf("writeback of %h beat %0d: data differs", la, beat));
      end

      // Round robin over the slots: a ready line sees every other slot
      // written back at most once, and one line may already be granted.
      if (beat == 0) begin
        if (victim.lines_at_ready >= 0) begin
          if (int'(wb_started[victim.bank] - victim.lines_at_ready) > wb_wait_worst) begin
            wb_wait_worst = int'(wb_started[victim.bank] - victim.lines_at_ready);
          end
          if (wb_started[victim.bank] - victim.lines_at_ready > DLB_SLOTS) begin
            fail($sformatf("writeback of %h waited behind %0d other lines of bank %0d, more than %0d", la,
                           wb_started[victim.bank] - victim.lines_at_ready, victim.bank, DLB_SLOTS));
          end
        end
        wb_started[victim.bank]++;
        writeback_order(victim, now);
      end
      victim.wb_beats++;
      if (victim.wb_beats == 2) begin
        writeback_finished(victim, now);
        victim.wb_done_at = now;
        check_done(victim, now);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Directory access
    // ----------------------------------------------------------------------
    function void write_entry(int bank, int set, int way, logic [24:0] tag, logic [31:0] presence,
                              logic [1:0] state);
      dir_tag[bank][set][way]      = tag;
      dir_presence[bank][set][way] = presence;
      dir_state[bank][set][way]    = state;
      dir_fault[bank][set][way]    = 2'd0;
      if (inject_armed[bank]) begin
        dir_fault[bank][set][way] = inject[bank];
        inject_armed[bank] = 1'b0;
        inject[bank]       = 2'd0;
      end
    endfunction

    function bit set_has_line(int bank, int set, logic [24:0] tag);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if ((dir_state[bank][set][w] == ST_S || dir_state[bank][set][w] == ST_E)
            && dir_tag[bank][set][w] == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Room in the pending-eviction table: 0 none, 1 maybe, 2 surely
    function int pet_room(int bank, longint now);
      int sure;
      int maybe;
      bit buffer_busy;
      prune(bank, now);
      sure  = 0;
      maybe = 0;
      buffer_busy = 1'b0;
      for (int i = 0; i < bank_victims[bank].size(); i++) begin
        case (victim_hold(bank_victims[bank][i], now))
          2: sure++;
          1: maybe++;
          default: ;
        endcase
        if (bank_victims[bank][i].snooped < 0 || bank_victims[bank][i].snooped > now - FREE_SEEN) begin
          buffer_busy = 1'b1;
        end
      end
      if (sure >= PET_ENTRIES) begin
        return 0;
      end
      if (sure + maybe >= PET_ENTRIES || buffer_busy) begin
        return 1;
      end
      return 2;
    endfunction

    // ----------------------------------------------------------------------
    // Response check: the request is the oldest of its bank
    // ----------------------------------------------------------------------
    function bit response_seen(sf_ref_request request, logic [47:0] response, longint now);
      logic [3:0]  op;
      logic [4:0]  core;
      logic [39:0] la;
      logic [24:0] tag;
      int          bank;
      int          set;
      int          way;
      int          hit_way;
      int          fault_way;
      logic [1:0]  fault_field;
      logic [31:0] presence;
      logic [31:0] bit_of_core;
      logic [47:0] expected;
      bit          conflict;
      sf_ref_victim victim;
      int          hold;
      int          room;

      request.response = response;
      request.answered = now;
      conflict = response[36];
      op       = request.payload[3:0];
      core     = request.payload[8:4];
      la       = request.payload[59:20];
      bank     = int'(la[6:4]);
      set      = int'(la[14:7]);
      tag      = la[39:15];
      bit_of_core = 32'd1 << core;
      lookups[bank]++;

      if (response[47:37] != request.id) begin
        fail($sformatf("response ID %h, expected %h", response[47:37], request.id));
      end
      if (conflict && response[35:0] != 0) begin
        fail($sformatf("conflict response %h to request %h has hit, way or presence set", response,
                       request.payload));
      end

      // Malformed: conflict with every other field zero
      if (request.malformed) begin
        expected = {request.id, 1'b1, 32'd0, 3'd0, 1'b0};
        if (response != expected) begin
          fail($sformatf("malformed request %h: response %h, expected %h",
                         request.payload, response, expected));
        end
        conflicts[bank]++;
        stat_conflicts++;
        return 1'b1;
      end

      // Directory parity: tag errors first, then presence or state, lowest way first
      fault_way   = -1;
      fault_field = 2'd0;
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (dir_fault[bank][set][w] != 0 && dir_fault[bank][set][w] != FIELD_TAG) begin
          fault_way   = w;
          fault_field = dir_fault[bank][set][w];
        end
      end
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (dir_fault[bank][set][w] == FIELD_TAG
            && (dir_state[bank][set][w] == ST_S || dir_state[bank][set][w] == ST_E)) begin
          fault_way   = w;
          fault_field = FIELD_TAG;
        end
      end
      if (fault_way >= 0) begin
        if (!conflict) begin
          fail($sformatf("request %h to set %0d of bank %0d with a parity fault in way %0d answered without conflict",
                         request.payload, set, bank, fault_way));
        end
        if (set_has_line(bank, set, tag)) begin
          hits_high[bank]++;
        end
        error_log[bank] = {fault_field, 3'(fault_way), 8'(set)};
        if (fault_field == FIELD_TAG) begin
          tag_errs[bank]++;
          irq_status[1] = 1'b1;
          dir_state[bank][set][fault_way] = ST_DISABLED;
          dir_fault[bank][set][fault_way] = 2'd0;
        end else begin
          parity_errs[bank]++;
          victim = add_victim(bank, make_la(slice, bank, set, dir_tag[bank][set][fault_way]),
                              32'hFFFF_FFFF, 1'b1, now);
          dir_state[bank][set][fault_way]    = ST_I;
          dir_presence[bank][set][fault_way] = '0;
          dir_fault[bank][set][fault_way]    = 2'd0;
        end
        conflicts[bank]++;
        stat_conflicts++;
        return 1'b1;
      end

      // Pending victim
      if (victim_of_line.exists(la)) begin
        victim = victim_of_line[la];
        hold   = victim_hold(victim, now);
        if (op == OP_EVICT) begin
          // An EVICT answers alike whether the entry is still pending or not
          hold = 0;
        end
        if (hold == 2 && !conflict) begin
          fail($sformatf("request %h for pending victim %h (bank %0d entry %0d) answered without conflict",
                         request.payload, la, bank, victim.entry));
        end
        if (hold >= 1 && conflict) begin
          conflicts[bank]++;
          stat_conflicts++;
          return 1'b1;
        end
        if (op != OP_EVICT && hold <= 1 && victim.done_at >= 0) begin
          release_victim(victim);
        end
      end

      // Hit
      hit_way = -1;
      for (int w = 0; w < NUM_WAYS; w++) begin
        if ((dir_state[bank][set][w] == ST_S || dir_state[bank][set][w] == ST_E)
            && dir_tag[bank][set][w] == tag) begin
          hit_way = w;
        end
      end
      if (hit_way >= 0) begin
        if (conflict) begin
          fail($sformatf("hit of %h in bank %0d way %0d answered with conflict", la, bank, hit_way));
          conflicts[bank]++;
          return 1'b1;
        end
        presence = dir_presence[bank][set][hit_way];
        expected = {request.id, 1'b0, presence, 3'(hit_way), 1'b1};
        compare(request, response, expected);
        hits_low[bank]++;
        hits_high[bank]++;
        stat_hits++;
        case (op)
          OP_RD_SHARED: begin
            if (dir_state[bank][set][hit_way] == ST_E && presence != bit_of_core) begin
              downgrade(la, presence);
              write_entry(bank, set, hit_way, tag, presence | bit_of_core, ST_S);
            end else begin
              write_entry(bank, set, hit_way, tag, presence | bit_of_core, dir_state[bank][set][hit_way]);
            end
            grant(core, la, 1'b0, presence | bit_of_core);
          end
          OP_RD_UNIQUE: begin
            write_entry(bank, set, hit_way, tag, bit_of_core, ST_E);
            grant(core, la, 1'b1, presence | bit_of_core);
          end
          OP_EVICT: begin
            if ((presence & ~bit_of_core) == 0) begin
              write_entry(bank, set, hit_way, '0, '0, ST_I);
            end else if (presence[core]) begin
              write_entry(bank, set, hit_way, tag, presence & ~bit_of_core, dir_state[bank][set][hit_way]);
            end
          end
          default: ;
        endcase
        return 1'b0;
      end

      // Miss without allocation
      stat_misses++;
      if (op == OP_LOOKUP || op == OP_EVICT) begin
        if (conflict) begin
          fail($sformatf("miss of %h (op %0d) in bank %0d answered with conflict", la, op, bank));
          conflicts[bank]++;
          return 1'b1;
        end
        compare(request, response, {request.id, 1'b0, 32'd0, 3'd0, 1'b0});
        return 1'b0;
      end

      // Allocation into the lowest invalid way
      way = -1;
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (dir_state[bank][set][w] == ST_I) begin
          way = w;
        end
      end
      if (way >= 0) begin
        if (conflict) begin
          fail($sformatf("allocation of %h into free way %0d of bank %0d set %0d answered with conflict",
                         la, way, bank, set));
          conflicts[bank]++;
          return 1'b1;
        end
        compare(request, response, {request.id, 1'b0, 32'd0, 3'(way), 1'b0});
        write_entry(bank, set, way, tag, bit_of_core, ST_E);
        grant(core, la, 1'b1, bit_of_core);
        allocations[bank]++;
        stat_allocs++;
        return 1'b0;
      end

      // Allocation over a victim at the round-robin pointer
      for (int step = 0; step < NUM_WAYS && way < 0; step++) begin
        if (dir_state[bank][set][(pointer[bank] + step) % NUM_WAYS] != ST_DISABLED) begin
          way = (pointer[bank] + step) % NUM_WAYS;
        end
      end
      if (way < 0) begin
        if (!conflict) begin
          fail($sformatf("allocation into bank %0d set %0d with every way disabled answered without conflict",
                         bank, set));
        end
        conflicts[bank]++;
        return 1'b1;
      end
      room = pet_room(bank, now);
      if (room == 0 && !conflict) begin
        fail($sformatf("eviction for %h in bank %0d with a full pending-eviction table answered without conflict",
                       la, bank));
      end
      if (room == 2 && conflict) begin
        fail($sformatf("eviction for %h in bank %0d set %0d answered with conflict while the table has room",
                       la, bank, set));
      end
      if (conflict) begin
        conflicts[bank]++;
        stat_conflicts++;
        if (room == 0) begin
          stat_full_conflicts++;
        end else begin
          stat_busy_conflicts++;
        end
        return 1'b1;
      end
      compare(request, response, {request.id, 1'b0, 32'd0, 3'(way), 1'b0});
      victim = add_victim(bank, make_la(slice, bank, set, dir_tag[bank][set][way]),
                          dir_presence[bank][set][way], 1'b0, now);
      write_entry(bank, set, way, tag, bit_of_core, ST_E);
      grant(core, la, 1'b1, bit_of_core);
      pointer[bank] = (way + 1) % NUM_WAYS;
      allocations[bank]++;
      stat_allocs++;
      return 1'b0;
    endfunction

    function void compare(sf_ref_request request, logic [47:0] response, logic [47:0] expected);
      if (response != expected) begin
        fail($sformatf("request %h (op %0d core %0d la %h): response %h, expected %h (hit %0d way %0d presence %h conflict %0d)",
                       request.payload, request.payload[3:0], request.payload[8:4], request.payload[59:20],
                       response, expected, expected[0], expected[3:1], expected[35:4], expected[36]));
      end
    endfunction

    // ----------------------------------------------------------------------
    // Core caches, as the LLC's own snoops leave them
    // ----------------------------------------------------------------------
    function void grant(logic [4:0] core, logic [39:0] la, bit exclusive, logic [31:0] others);
      for (int c = 0; c < NUM_CORES; c++) begin
        if (exclusive && c != core) begin
          holding[c].delete(la);
        end
      end
      if (exclusive) begin
        holding[core][la] = ($urandom_range(99) < dirty_percent) ? 3 : 2;
      end else if (!holding[core].exists(la)) begin
        holding[core][la] = 1;
      end
    endfunction

    function void downgrade(logic [39:0] la, logic [31:0] presence);
      for (int c = 0; c < NUM_CORES; c++) begin
        if (presence[c] && holding[c].exists(la)) begin
          holding[c][la] = 1;
        end
      end
    endfunction

    function bit holds(int core, logic [39:0] la);
      return holding[core].exists(la);
    endfunction

    // ----------------------------------------------------------------------
    // Pending work, for quiescence
    // ----------------------------------------------------------------------
    function int pending_victims();
      int count;
      count = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < bank_victims[b].size(); i++) begin
          if (bank_victims[b][i].done_at < 0) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function void settle(longint now);
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < bank_victims[b].size(); i++) begin
          if (bank_victims[b][i].done_at >= 0) begin
            release_victim(bank_victims[b][i]);
          end
        end
        prune(b, now);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Register values at quiescence
    // ----------------------------------------------------------------------
    function span_t expect_reg(logic [11:0] address, output bit mapped, output bit core_domain);
      span_t value;
      int    bank;
      int    word;
      mapped      = 1'b1;
      core_domain = 1'b1;
      value.low   = 0;
      value.high  = 0;
      if (address[1:0] != 2'b00) begin
        mapped = 1'b0;
        return value;
      end
      if (address >= 12'h100 && address < 12'h300) begin
        bank = int'((address - 12'h100) >> 6);
        word = int'(address[5:2]);
        case (word)
          W_LOOKUPS:     value.low = lookups[bank];
          W_HITS: begin
            value.low  = hits_low[bank];
            value.high = hits_high[bank];
          end
          W_ALLOCATIONS: value.low = allocations[bank];
          W_EVICTIONS:   value.low = evictions[bank];
          W_CONFLICTS:   value.low = conflicts[bank];
          W_PARITY:      value.low = parity_errs[bank];
          W_TAG:         value.low = tag_errs[bank];
          W_PROTOCOL:    value.low = proto_errs[bank];
          W_STATUS:      value.low = longint'({1'b1, 6'd32, 6'd0});
          W_ERROR_LOG:   value.low = longint'(error_log[bank]);
          W_INJECT:      value.low = longint'(inject[bank]);
          default:       mapped = 1'b0;
        endcase
        if (word != W_HITS) begin
          value.high = value.low;
        end
        value.low  = value.low & 64'hFFFF_FFFF;
        value.high = value.high & 64'hFFFF_FFFF;
        return value;
      end
      case (address)
        REG_ID: begin
          value.low   = longint'(ID_VALUE);
          core_domain = 1'b0;
        end
        REG_IRQ_ENABLE: begin
          value.low   = longint'(irq_enable);
          core_domain = 1'b0;
        end
        REG_IRQ_STATUS: value.low = longint'(irq_status);
        REG_ECC_CORR:   value.low = ecc_corrected & 64'hFFFF_FFFF;
        REG_ECC_UNCORR: value.low = ecc_fatal & 64'hFFFF_FFFF;
        REG_MALFORMED:  value.low = malformed_count & 64'hFFFF_FFFF;
        REG_ECC_LOG:    value.low = longint'(ecc_log);
        default:        mapped = 1'b0;
      endcase
      value.high = value.low;
      return value;
    endfunction

    function bit irq_expected();
      return (irq_status & irq_enable) != 0;
    endfunction

  endclass

  // The bench's agents share one model
  sf_ref_model reference;

endpackage
