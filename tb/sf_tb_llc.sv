// ============================================================================
// sf_tb_llc.sv : LLC tag-pipeline model for the testbench
// ============================================================================
module sf_tb_llc (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [3:0]  slice_id,
  output logic        tp_req_valid,
  output logic [71:0] tp_req_data,
  input  logic [7:0]  tp_req_credit,
  input  logic        tp_rsp_valid,
  input  logic [47:0] tp_rsp_data
);

  import sf_pkg::*;
  import sf_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Traffic settings
  // --------------------------------------------------------------------------
  int     traffic;
  int     send_percent;
  logic [7:0] bank_enable;
  int     set_base;
  int     set_count;
  int     tag_base;
  int     tag_count;
  int     core_count;
  int     malformed_percent;
  int     flip_percent;
  int     retry_min;
  int     retry_max;
  bit     junk_in_reset;
  int     evict_bank;
  logic [24:0] fresh_tag;
  int     fresh_set;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int     credits  [NUM_BANKS];
  int     arrived  [NUM_BANKS];
  longint returned [NUM_BANKS];
  longint first_credit [NUM_BANKS];
  longint sends    [NUM_BANKS];
  longint lost     [NUM_BANKS];
  longint last_send     [NUM_BANKS];
  longint last_response [NUM_BANKS];
  int     last_set      [NUM_BANKS];
  bit     last_malformed[NUM_BANKS];

  sf_ref_request outstanding [int];
  sf_ref_request bank_queue  [NUM_BANKS][$];
  sf_ref_request retry_queue [$];
  sf_ref_request directed    [$];
  int            busy        [logic [44:0]];
  int            free_ids    [$];
  bit            hang_seen;

  // Measurement
  longint window_start;
  longint window_end;
  longint window_responses;
  longint latency_count;
  longint latency_sum;
  longint latency_min;
  longint latency_max;
  longint latency_histogram [64];
  longint idle_checked;

  initial begin
    traffic           = 0;
    send_percent      = 100;
    bank_enable       = 8'hFF;
    set_base          = 0;
    set_count         = 32;
    tag_base          = 1;
    tag_count         = 12;
    core_count        = NUM_CORES;
    malformed_percent = 0;
    flip_percent      = 0;
    retry_min         = 4;
    retry_max         = 20;
    junk_in_reset     = 1'b0;
    evict_bank        = -1;
    fresh_tag         = 25'h100000;
    fresh_set         = 0;
    window_start      = 64'h7FFF_FFFF_FFFF_FFFF;
    window_end        = 64'h7FFF_FFFF_FFFF_FFFF;
    tp_req_valid      = 1'b0;
    tp_req_data       = '0;
    clear_state();
    clear_statistics();
  end

  function automatic void clear_state();
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits[b]        = 0;
      arrived[b]        = 0;
      returned[b]       = 0;
      first_credit[b]   = -1;
      sends[b]          = 0;
      lost[b]           = 0;
      last_send[b]      = -1000;
      last_response[b]  = -1000;
      last_set[b]       = -1;
      last_malformed[b] = 1'b0;
      bank_queue[b].delete();
    end
    outstanding.delete();
    retry_queue.delete();
    busy.delete();
    free_ids.delete();
    for (int i = 0; i < 2048; i++) begin
      free_ids.push_back(i);
    end
    hang_seen = 1'b0;
  endfunction

  function automatic void clear_statistics();
    window_responses = 0;
    idle_checked     = 0;
    latency_count    = 0;
    latency_sum      = 0;
    latency_min      = 1000000;
    latency_max      = 0;
    foreach (latency_histogram[i]) begin
      latency_histogram[i] = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Directed requests
  // --------------------------------------------------------------------------
  function automatic sf_ref_request make(logic [3:0] op, int core, logic [39:0] la);
    sf_ref_request request;
    request = new();
    request.op   = op;
    request.core = 5'(core);
    request.la   = la;
    return request;
  endfunction

  function automatic void push(sf_ref_request request);
    directed.push_back(request);
  endfunction

  function automatic bit idle();
    return outstanding.size() == 0 && retry_queue.size() == 0 && directed.size() == 0;
  endfunction

  function automatic int queued();
    return outstanding.size() + retry_queue.size() + directed.size();
  endfunction

  function automatic bit can_send(int bank);
    return credits[bank] - arrived[bank] > 0;
  endfunction

  function automatic logic [44:0] pair(sf_ref_request request);
    return {request.core, request.la};
  endfunction

  // --------------------------------------------------------------------------
  // Random requests
  // --------------------------------------------------------------------------
  function automatic logic [3:0] pick_op(int core, logic [39:0] la);
    int roll;
    roll = $urandom_range(99);
    if (reference.holds(core, la)) begin
      if (roll < 45) return OP_EVICT;
      if (roll < 60) return OP_RD_UNIQUE;
      if (roll < 75) return OP_RD_SHARED;
      return OP_LOOKUP;
    end
    if (roll < 40) return OP_RD_SHARED;
    if (roll < 70) return OP_RD_UNIQUE;
    if (roll < 95) return OP_LOOKUP;
    return OP_EVICT;
  endfunction

  function automatic sf_ref_request generate_request();
    sf_ref_request request;
    int            start;
    int            bank;
    int            core;
    logic [39:0]   la;
    bank  = -1;
    start = $urandom_range(NUM_BANKS - 1);
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (bank < 0 && bank_enable[(start + i) % NUM_BANKS] && can_send((start + i) % NUM_BANKS)) begin
        bank = (start + i) % NUM_BANKS;
      end
    end
    if (bank < 0) begin
      return null;
    end

    // Eviction workload: every request a new line, sets in turn
    if (evict_bank >= 0) begin
      if (bank != evict_bank) begin
        return null;
      end
      core = $urandom_range(core_count - 1);
      la   = make_la(slice_id, bank, set_base + fresh_set, fresh_tag);
      fresh_set = (fresh_set + 1) % set_count;
      if (fresh_set == 0) begin
        fresh_tag++;
      end
      return make(OP_RD_UNIQUE, core, la);
    end

    for (int attempt = 0; attempt < 8; attempt++) begin
      core = $urandom_range(core_count - 1);
      la   = make_la(slice_id, bank, set_base + $urandom_range(set_count - 1),
                     25'(tag_base + $urandom_range(tag_count - 1)));
      if (!busy.exists({5'(core), la})) begin
        request = make(pick_op(core, la), core, la);
        break;
      end
    end
    if (request == null) begin
      return null;
    end

    // Occasional faults on the link
    if ($urandom_range(999) < malformed_percent * 10) begin
      request.retry = 1'b0;
      case ($urandom_range(2))
        0: request.op = 4'($urandom_range(15, 4));
        1: request.rsvd = 4'($urandom_range(15, 1));
        default: request.la[3:0] = slice_id ^ 4'($urandom_range(15, 1));
      endcase
    end else if ($urandom_range(999) < flip_percent * 10) begin
      request.flip[$urandom_range(71)] = 1'b1;
    end
    return request;
  endfunction

  // --------------------------------------------------------------------------
  // Credits, responses and requests, one cycle at a time
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst_n) begin
      clear_state();
      tp_req_valid <= junk_in_reset ? 1'($urandom) : 1'b0;
      tp_req_data  <= {8'($urandom), $urandom, $urandom};
    end else begin
      take_credits();
      take_response();
      send_request();
      watch_hang();
    end
  end

  // A credit seen in one cycle is used from the next one on
  task automatic take_credits();
    for (int b = 0; b < NUM_BANKS; b++) begin
      arrived[b] = 0;
      if (tp_req_credit[b] === 1'b1) begin
        arrived[b] = 1;
        if (first_credit[b] < 0) begin
          first_credit[b] = cycle;
        end
        credits[b]++;
        returned[b]++;
        if (returned[b] > TP_CREDITS + sends[b] - lost[b]) begin
          reference.fail($sformatf("cycle %0d: bank %0d returned credit %0d after %0d requests (%0d dropped)",
                                   cycle, b, returned[b], sends[b], lost[b]));
        end
      end else if (tp_req_credit[b] !== 1'b0) begin
        reference.fail($sformatf("cycle %0d: tp_req_credit[%0d] is unknown", cycle, b));
      end
    end
  endtask

  task automatic take_response();
    sf_ref_request request;
    logic [10:0]   id;
    int            bank;
    int            set;
    longint        latency;
    bit            conflict;
    if (tp_rsp_valid !== 1'b1) begin
      if (tp_rsp_valid !== 1'b0) begin
        reference.fail($sformatf("cycle %0d: tp_rsp_valid is unknown", cycle));
      end
      return;
    end
    id = tp_rsp_data[47:37];
    if (!outstanding.exists(int'(id))) begin
      reference.fail($sformatf("cycle %0d: response %h with no outstanding request", cycle, tp_rsp_data));
      return;
    end
    request = outstanding[int'(id)];
    bank    = request.bank;
    set     = int'(request.payload[RQ_LA_LO+14:RQ_LA_LO+7]);
    if (bank_queue[bank].size() == 0 || bank_queue[bank][0] != request) begin
      reference.fail($sformatf("cycle %0d: bank %0d answered ID %h ahead of an older request", cycle, bank, id));
      for (int i = 0; i < bank_queue[bank].size(); i++) begin
        if (bank_queue[bank][i] == request) begin
          bank_queue[bank].delete(i);
          break;
        end
      end
    end else begin
      void'(bank_queue[bank].pop_front());
    end
    outstanding.delete(int'(id));

    // Bank slot and same-set spacing
    if (cycle - last_response[bank] < 2 || cycle - last_response[bank] == 3) begin
      reference.fail($sformatf("cycle %0d: bank %0d answered %0d cycles after its previous response", cycle, bank,
                               cycle - last_response[bank]));
    end
    if (set == last_set[bank] && !request.malformed && !last_malformed[bank]
        && cycle - last_response[bank] < 4) begin
      reference.fail($sformatf("cycle %0d: bank %0d answered set %0d twice within four cycles", cycle, bank, set));
    end
    last_response[bank]  = cycle;
    last_set[bank]       = set;
    last_malformed[bank] = request.malformed;

    latency = cycle - request.sent;
    // A request that found every older request of its bank answered, and
    // no head of another bank overdue, meets no bank conflict.
    if (request.bank_idle) begin
      idle_checked++;
    end
    if (request.bank_idle && latency != 6) begin
      reference.fail($sformatf("cycle %0d: request %h to idle bank %0d answered after %0d cycles, expected 6",
                               cycle, request.payload, bank, latency));
    end
    if (cycle >= window_start && cycle < window_end) begin
      window_responses++;
      latency_count++;
      latency_sum += latency;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      latency_histogram[latency > 63 ? 63 : latency]++;
    end

    conflict = reference.response_seen(request, tp_rsp_data, cycle);
    request.conflicted = request.conflicted | conflict;
    if (conflict && request.retry) begin
      request.flip     = '0;
      request.ready_at = cycle + $urandom_range(retry_max, retry_min);
      retry_queue.push_back(request);
    end else begin
      request.done = 1'b1;
      busy.delete(pair(request));
      free_ids.push_back(int'(request.id));
    end
  endtask

  // A queue head of another bank that may have been passed over for eight
  // cycles takes precedence over a bypassing request.
  function automatic bit overdue_head(int bank);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b != bank && bank_queue[b].size() > 0) begin
        if (cycle - bank_queue[b][0].sent > 7) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic send_request();
    sf_ref_request request;
    int            bank;
    request = null;
    if ($urandom_range(99) < send_percent) begin
      foreach (retry_queue[i]) begin
        if (retry_queue[i].ready_at <= cycle && can_send(int'(retry_queue[i].la[6:4]))) begin
          request = retry_queue[i];
          retry_queue.delete(i);
          break;
        end
      end
      if (request == null && directed.size() > 0) begin
        if (can_send(int'(directed[0].la[6:4])) && !busy.exists(pair(directed[0]))) begin
          request = directed.pop_front();
        end
      end
      if (request == null && traffic != 0 && directed.size() == 0 && retry_queue.size() < 16) begin
        request = generate_request();
      end
    end
    if (request == null) begin
      tp_req_valid <= 1'b0;
      tp_req_data  <= '0;
      return;
    end

    bank = int'(request.la[6:4]);
    if (request.tries == 0) begin
      request.id = 11'(free_ids.pop_front());
      busy[pair(request)] = 1;
    end
    credits[bank]--;
    sends[bank]++;
    tp_req_valid <= 1'b1;
    tp_req_data  <= request.wire_word();
    reference.request_sent(request, cycle);
    request.bank_idle = bank_queue[request.bank].size() == 0 && !overdue_head(request.bank);
    last_send[request.bank] = cycle;
    if (request.outcome == ECC_FATAL) begin
      lost[bank]++;
      request.done = 1'b1;
      busy.delete(pair(request));
      free_ids.push_back(int'(request.id));
    end else begin
      outstanding[int'(request.id)] = request;
      bank_queue[request.bank].push_back(request);
    end
  endtask

  task automatic watch_hang();
    sf_ref_request oldest;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!hang_seen && bank_queue[b].size() > 0) begin
        oldest = bank_queue[b][0];
        if (cycle - oldest.sent > 2000) begin
          hang_seen = 1'b1;
          reference.fail($sformatf("cycle %0d: request %h to bank %0d unanswered since cycle %0d",
                                   cycle, oldest.payload, b, oldest.sent));
        end
      end
    end
  endtask

endmodule
