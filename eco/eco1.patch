diff --git a/model/sf_ref_pkg.sv b/model/sf_ref_pkg.sv
index eaff601..e5bfafd 100644
--- a/model/sf_ref_pkg.sv
+++ b/model/sf_ref_pkg.sv
@@ -32,22 +32,27 @@ package sf_ref_pkg;
   localparam logic [11:0] REG_ECC_LOG     = 12'h018;
   localparam logic [31:0] ID_VALUE        = 32'h5346_0100;
 
-  localparam int W_LOOKUPS     = 0;
-  localparam int W_HITS        = 1;
-  localparam int W_ALLOCATIONS = 2;
-  localparam int W_EVICTIONS   = 3;
-  localparam int W_CONFLICTS   = 4;
-  localparam int W_PARITY      = 5;
-  localparam int W_TAG         = 6;
-  localparam int W_PROTOCOL    = 7;
-  localparam int W_STATUS      = 8;
-  localparam int W_ERROR_LOG   = 9;
-  localparam int W_INJECT      = 10;
+  localparam int W_LOOKUPS      = 0;
+  localparam int W_HITS         = 1;
+  localparam int W_ALLOCATIONS  = 2;
+  localparam int W_EVICTIONS    = 3;
+  localparam int W_CONFLICTS    = 4;
+  localparam int W_PARITY       = 5;
+  localparam int W_TAG          = 6;
+  localparam int W_PROTOCOL     = 7;
+  localparam int W_STATUS       = 8;
+  localparam int W_ERROR_LOG    = 9;
+  localparam int W_INJECT       = 10;
+  localparam int W_PROTOCOL_LOG = 11;
 
   localparam logic [1:0] FIELD_TAG      = 2'd1;
   localparam logic [1:0] FIELD_PRESENCE = 2'd2;
   localparam logic [1:0] FIELD_STATE    = 2'd3;
 
+  localparam logic [1:0] PROTO_CLEAN    = 2'd1;
+  localparam logic [1:0] PROTO_DIRTY    = 2'd2;
+  localparam logic [1:0] PROTO_BEAT1    = 2'd3;
+
   function automatic logic [11:0] bank_reg(input int bank, input int word);
     return 12'h100 + 12'(bank * 'h40) + 12'(word * 4);
   endfunction
@@ -248,6 +253,7 @@ package sf_ref_pkg;
     longint      tag_errs     [NUM_BANKS];
     longint      proto_errs   [NUM_BANKS];
     logic [12:0] error_log    [NUM_BANKS];
+    logic [12:0] protocol_log [NUM_BANKS];
     logic [1:0]  inject       [NUM_BANKS];
     bit          inject_armed [NUM_BANKS];
     longint      ecc_corrected;
@@ -318,6 +324,7 @@ package sf_ref_pkg;
         tag_errs[b]     = 0;
         proto_errs[b]   = 0;
         error_log[b]    = '0;
+        protocol_log[b] = '0;
         inject[b]       = '0;
         inject_armed[b] = 1'b0;
         clear_slots(b);
@@ -533,8 +540,13 @@ package sf_ref_pkg;
       check_done(victim, now);
     endfunction
 
-    function void protocol_error(int bank);
+    // Logged from the rejected flit: a clean flit, the beat 0 of a dirty
+    // pair or a beat 1 without its beat 0
+    function void protocol_error(logic [15:0] header, logic [1:0] kind);
+      int bank;
+      bank = int'(header[2:0]);
       proto_errs[bank]++;
+      protocol_log[bank] = {kind, header[13:9], header[8:3]};
       irq_status[2] = 1'b1;
     endfunction
 
@@ -1091,21 +1103,22 @@ package sf_ref_pkg;
         bank = int'((address - 12'h100) >> 6);
         word = int'(address[5:2]);
         case (word)
-          W_LOOKUPS:     value.low = lookups[bank];
+          W_LOOKUPS:      value.low = lookups[bank];
           W_HITS: begin
             value.low  = hits_low[bank];
             value.high = hits_high[bank];
           end
-          W_ALLOCATIONS: value.low = allocations[bank];
-          W_EVICTIONS:   value.low = evictions[bank];
-          W_CONFLICTS:   value.low = conflicts[bank];
-          W_PARITY:      value.low = parity_errs[bank];
-          W_TAG:         value.low = tag_errs[bank];
-          W_PROTOCOL:    value.low = proto_errs[bank];
-          W_STATUS:      value.low = longint'({1'b1, 6'd32, 6'd0});
-          W_ERROR_LOG:   value.low = longint'(error_log[bank]);
-          W_INJECT:      value.low = longint'(inject[bank]);
-          default:       mapped = 1'b0;
+          W_ALLOCATIONS:  value.low = allocations[bank];
+          W_EVICTIONS:    value.low = evictions[bank];
+          W_CONFLICTS:    value.low = conflicts[bank];
+          W_PARITY:       value.low = parity_errs[bank];
+          W_TAG:          value.low = tag_errs[bank];
+          W_PROTOCOL:     value.low = proto_errs[bank];
+          W_STATUS:       value.low = longint'({1'b1, 6'd32, 6'd0});
+          W_ERROR_LOG:    value.low = longint'(error_log[bank]);
+          W_INJECT:       value.low = longint'(inject[bank]);
+          W_PROTOCOL_LOG: value.low = longint'(protocol_log[bank]);
+          default:        mapped = 1'b0;
         endcase
         if (word != W_HITS) begin
           value.high = value.low;
diff --git a/rtl/bank/sf_bank.sv b/rtl/bank/sf_bank.sv
index 7ace3cb..4860e3f 100644
--- a/rtl/bank/sf_bank.sv
+++ b/rtl/bank/sf_bank.sv
@@ -120,6 +120,7 @@ module sf_bank
   logic                  wb_line_done;
   logic                  event_eviction;
   logic [5:0]            in_use;
+  logic [12:0]           protocol_log;
 
   sf_pet #(
     .ENTRIES(PET_ENTRIES)
@@ -146,6 +147,7 @@ module sf_bank
     .beat0_reject   (beat0_reject),
     .pair_commit    (pair_commit),
     .proto_error    (err_proto),
+    .protocol_log   (protocol_log),
     .wb_entry       (wb_entry),
     .wb_line        (wb_line),
     .wb_done        (wb_line_done),
@@ -254,6 +256,7 @@ module sf_bank
     .event_tag      (event_tag),
     .event_proto    (err_proto),
     .error_log      (error_log),
+    .protocol_log   (protocol_log),
     .in_use         (in_use),
     .free_slots     (free_slots),
     .init_done      (init_done),
diff --git a/rtl/bank/sf_bank_csr.sv b/rtl/bank/sf_bank_csr.sv
index 0f525ce..b369dba 100644
--- a/rtl/bank/sf_bank_csr.sv
+++ b/rtl/bank/sf_bank_csr.sv
@@ -26,6 +26,7 @@ module sf_bank_csr (
   input  logic        event_tag,
   input  logic        event_proto,
   input  logic [12:0] error_log,
+  input  logic [12:0] protocol_log,
 
   // Status
   input  logic [5:0]  in_use,
@@ -37,9 +38,10 @@ module sf_bank_csr (
   input  logic        inject_used
 );
 
-  localparam logic [3:0] WORD_STATUS    = 4'd8;
-  localparam logic [3:0] WORD_ERROR_LOG = 4'd9;
-  localparam logic [3:0] WORD_INJECT    = 4'd10;
+  localparam logic [3:0] WORD_STATUS       = 4'd8;
+  localparam logic [3:0] WORD_ERROR_LOG    = 4'd9;
+  localparam logic [3:0] WORD_INJECT       = 4'd10;
+  localparam logic [3:0] WORD_PROTOCOL_LOG = 4'd11;
 
   // ==========================================================================
   // Counters, words 0 to 7
@@ -111,10 +113,11 @@ module sf_bank_csr (
 
   always_comb begin
     case (access_addr)
-      WORD_STATUS:    read_word = {19'd0, init_done, free_slots, in_use};
-      WORD_ERROR_LOG: read_word = {19'd0, log_word};
-      WORD_INJECT:    read_word = {30'd0, inject};
-      default:        read_word = access_addr[3] ? 32'd0 : counter[access_addr[2:0]];
+      WORD_STATUS:       read_word = {19'd0, init_done, free_slots, in_use};
+      WORD_ERROR_LOG:    read_word = {19'd0, log_word};
+      WORD_INJECT:       read_word = {30'd0, inject};
+      WORD_PROTOCOL_LOG: read_word = {19'd0, protocol_log};
+      default:           read_word = access_addr[3] ? 32'd0 : counter[access_addr[2:0]];
     endcase
   end
 
diff --git a/rtl/bank/sf_pet.sv b/rtl/bank/sf_pet.sv
index d2176ed..a6bc3b2 100644
--- a/rtl/bank/sf_pet.sv
+++ b/rtl/bank/sf_pet.sv
@@ -36,6 +36,7 @@ module sf_pet
   output logic                  beat0_reject,
   output logic                  pair_commit,
   output logic                  proto_error,
+  output logic [12:0]           protocol_log,
 
   // Writeback
   input  logic [ENTRY_BITS-1:0] wb_entry,
@@ -290,11 +291,30 @@ module sf_pet
   assign mask_write   = clean_ok | pair_commit;
 
   // A rejected beat 0 is counted once, so its beat 1 is dropped quietly
+  logic clean_error;
+  logic beat0_error;
+  logic beat1_error;
+  logic proto_next;
+
+  assign clean_error = clean & ~clean_ok;
+  assign beat0_error = beat0 & ~beat0_ok;
+  assign beat1_error = beat1 & ~pair_match;
+  assign proto_next  = clean_error | beat0_error | beat1_error;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       proto_error <= 1'b0;
     end else begin
-      proto_error <= (clean & ~clean_ok) | (beat0 & ~beat0_ok) | (beat1 & ~pair_match);
+      proto_error <= proto_next;
+    end
+  end
+
+  // Last error with its kind: 1 clean, 2 dirty beat 0, 3 beat 1 alone
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      protocol_log <= '0;
+    end else if (proto_next) begin
+      protocol_log <= {beat0_error | beat1_error, clean_error | beat1_error, ack.core, ack.entry};
     end
   end
 
diff --git a/rtl/top/sf_csr.sv b/rtl/top/sf_csr.sv
index e97fae7..ee9acf5 100644
--- a/rtl/top/sf_csr.sv
+++ b/rtl/top/sf_csr.sv
@@ -71,7 +71,7 @@ module sf_csr
     logic [9:0] word;
     logic       bank_word;
     word      = address[11:2];
-    bank_word = ((word[9:6] == 4'd1) | (word[9:6] == 4'd2)) & (word[3:0] <= 4'd10);
+    bank_word = ((word[9:6] == 4'd1) | (word[9:6] == 4'd2)) & (word[3:0] <= 4'd11);
     if (address[1:0] != 2'd0) begin
       return SPACE_NONE;
     end else if (word == 10'd0) begin
diff --git a/tb/sf_tb.sv b/tb/sf_tb.sv
index 1abe808..75d8544 100644
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -360,7 +360,7 @@ module sf_tb;
       check_reg(12'(a));
     end
     for (int b = 0; b < NUM_BANKS; b++) begin
-      for (int w = 0; w <= W_INJECT; w++) begin
+      for (int w = 0; w <= W_PROTOCOL_LOG; w++) begin
         check_reg(bank_reg(b, w));
       end
     end
@@ -1187,6 +1187,7 @@ module sf_tb;
     while (!u_mesh.idle() || u_mesh.early_data.size() > 0) @(negedge clk);
     repeat (20) @(negedge clk);
     check_reg(bank_reg(bank, W_PROTOCOL));
+    check_reg(bank_reg(bank, W_PROTOCOL_LOG));
     check_reg(bank_reg(bank, W_EVICTIONS));
     read_reg(bank_reg(bank, W_STATUS), status, response);
     if (response !== OKAY || int'(status[5:0]) != sent.size() + waiting.size()) begin
@@ -1211,6 +1212,7 @@ module sf_tb;
     end
     drain();
     check_reg(bank_reg(bank, W_PROTOCOL));
+    check_reg(bank_reg(bank, W_PROTOCOL_LOG));
     check_reg(bank_reg(bank, W_STATUS));
   endtask
 
@@ -1301,6 +1303,7 @@ module sf_tb;
     end
     drain();
     check_reg(bank_reg(bank, W_PROTOCOL));
+    check_reg(bank_reg(bank, W_PROTOCOL_LOG));
     check_reg(bank_reg(bank, W_EVICTIONS));
     check_reg(bank_reg(bank, W_STATUS));
 
@@ -1332,6 +1335,7 @@ module sf_tb;
     end
     repeat (200) @(negedge clk);
     check_reg(bank_reg(bank, W_PROTOCOL));
+    check_reg(bank_reg(bank, W_PROTOCOL_LOG));
     u_home.hold = 1'b0;
     drain();
     check_reg(bank_reg(bank, W_EVICTIONS));
@@ -1436,6 +1440,7 @@ module sf_tb;
     end
     drain();
     check_reg(bank_reg(0, W_PROTOCOL));
+    check_reg(bank_reg(0, W_PROTOCOL_LOG));
     check_reg(bank_reg(0, W_EVICTIONS));
     check_reg(bank_reg(0, W_STATUS));
   endtask
@@ -1488,6 +1493,7 @@ module sf_tb;
                                outcomes));
     end
     check_reg(bank_reg(6, W_PROTOCOL));
+    check_reg(bank_reg(6, W_PROTOCOL_LOG));
     write_irq_status(3'b100);
     check_reg(REG_IRQ_STATUS);
   endtask
@@ -1726,6 +1732,7 @@ module sf_tb;
     request = send(OP_RD_UNIQUE, 8, line(bank, 91, 10));
     drain();
     check_reg(bank_reg(bank, W_PROTOCOL));
+    check_reg(bank_reg(bank, W_PROTOCOL_LOG));
   endtask
 
   task automatic test_errors();
@@ -1867,8 +1874,10 @@ module sf_tb;
     write_reg(REG_ECC_CORR, 32'hFFFF_FFFF);
     write_reg(REG_ECC_LOG, 32'hFFFF_FFFF);
     for (int b = 0; b < NUM_BANKS; b++) begin
-      for (int w = 0; w < W_INJECT; w++) begin
-        write_reg(bank_reg(b, w), 32'hFFFF_FFFF);
+      for (int w = 0; w <= W_PROTOCOL_LOG; w++) begin
+        if (w != W_INJECT) begin
+          write_reg(bank_reg(b, w), 32'hFFFF_FFFF);
+        end
       end
     end
     check_all_registers();
@@ -1941,8 +1950,8 @@ module sf_tb;
     check_irq();
 
     // Addresses that are not listed
-    unmapped = {12'h01C, 12'h020, 12'h0FC, 12'h12C, 12'h13C, 12'h16C, 12'h2EC, 12'h2FC, 12'h300, 12'h7FC,
-                12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h12A, 12'h2E9};
+    unmapped = {12'h01C, 12'h020, 12'h0FC, 12'h130, 12'h13C, 12'h170, 12'h2F0, 12'h2FC, 12'h300, 12'h7FC,
+                12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h12E, 12'h2E9};
     foreach (unmapped[i]) begin
       check_reg(unmapped[i]);
       write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
@@ -2848,6 +2857,268 @@ module sf_tb;
     check_all_registers();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Protocol error log
+  // --------------------------------------------------------------------------
+  localparam logic [5:0] LOG_ENTRIES [4] = '{6'h2A, 6'h15, 6'h3F, 6'h00};
+  localparam logic [4:0] LOG_CORES   [4] = '{5'h15, 5'h0A, 5'h1F, 5'h00};
+
+  // Mesh flit that a bank rejects with the given kind
+  function automatic int rejected_flit(logic [1:0] kind);
+    case (kind)
+      PROTO_CLEAN: return u_mesh.BAD_CLEAN;
+      PROTO_DIRTY: return u_mesh.BAD_DIRTY;
+      default:     return u_mesh.BAD_BEAT1;
+    endcase
+  endfunction
+
+  task automatic wait_mesh_idle();
+    while (!u_mesh.idle()) @(negedge clk);
+    repeat (20) @(negedge clk);
+  endtask
+
+  task automatic check_log(int bank);
+    check_reg(bank_reg(bank, W_PROTOCOL_LOG));
+    check_reg(bank_reg(bank, W_PROTOCOL));
+  endtask
+
+  // Each kind in every bank, with every entry and core bit at both levels
+  task automatic case_log_fields();
+    logic [1:0] kind;
+    int         pick;
+    for (int round = 0; round < 4; round++) begin
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        pick = (round + b) % 4;
+        kind = 2'(1 + (round + b) % 3);
+        u_mesh.add_stray(b, LOG_ENTRIES[pick], LOG_CORES[pick], rejected_flit(kind));
+      end
+      wait_mesh_idle();
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        check_log(b);
+      end
+    end
+  endtask
+
+  // Errors in consecutive cycles, each kind last in turn, then two banks
+  // interleaved. A rejected dirty pair puts its dropped beat 1 last.
+  task automatic case_log_back_to_back();
+    logic [1:0] kind;
+    for (int last = 1; last <= 3; last++) begin
+      for (int i = 0; i < 4; i++) begin
+        kind = 2'(1 + (last + i + 2) % 3);
+        u_mesh.add_stray(3, 16 * i + last, 8 * i + last + 3, rejected_flit(kind));
+      end
+      wait_mesh_idle();
+      check_log(3);
+    end
+    for (int i = 0; i < 6; i++) begin
+      kind = 2'(1 + i % 3);
+      u_mesh.add_stray(1 + i % 2, 40 - 5 * i, 30 - 4 * i, rejected_flit(kind));
+    end
+    wait_mesh_idle();
+    check_log(1);
+    check_log(2);
+  endtask
+
+  // Dirty pairs against an entry that is pending and snooped: a second
+  // dirty acknowledgment, then one from a core outside the mask. The valid
+  // acknowledgments around them leave the log as it is.
+  task automatic case_log_pending_entry();
+    int            bank;
+    int            set;
+    longint        due;
+    sf_ref_request request;
+    sf_ref_victim  victim;
+    bank = 4;
+    set  = 30;
+    u_mesh.ack_delay = HOLD;
+    for (int w = 0; w < NUM_WAYS; w++) begin
+      request = send(OP_RD_SHARED, 5, line(bank, set, 1 + w));
+      request = send(OP_RD_SHARED, 6, line(bank, set, 1 + w));
+    end
+    wait_done(request);
+    request = send(OP_RD_UNIQUE, 7, line(bank, set, 20));
+    wait_done(request);
+    victim = null;
+    foreach (reference.bank_victims[bank][i]) begin
+      if (reference.bank_victims[bank][i].done_at < 0) victim = reference.bank_victims[bank][i];
+    end
+    if (victim == null) begin
+      reference.fail($sformatf("cycle %0d: no pending victim in bank %0d", cycle, bank));
+      finish_run();
+    end
+    wait_snooped(victim);
+    u_mesh.retime(victim, -1);
+    u_mesh.ack_delay = 80;
+
+    set_dirty(victim, 5);
+    due = cycle + 2;
+    u_mesh.add_flit(due, u_mesh.ACK_DIRTY, bank, victim.entry, 5, 1'b1, 1'b0, victim);
+    u_mesh.add_flit(due, u_mesh.BAD_DIRTY, bank, victim.entry, 6, 1'b1, 1'b0, victim);
+    wait_mesh_idle();
+    check_log(bank);
+
+    u_mesh.add_stray(bank, victim.entry, 31, u_mesh.BAD_DIRTY);
+    wait_mesh_idle();
+    check_log(bank);
+
+    u_mesh.add_flit(cycle + 2, u_mesh.ACK_CLEAN, bank, victim.entry, 6, 1'b0, 1'b0, victim);
+    wait_freed(victim);
+    drain();
+    check_log(bank);
+    check_reg(bank_reg(bank, W_EVICTIONS));
+    check_reg(bank_reg(bank, W_STATUS));
+  endtask
+
+  // A read of each word with the error swept over it. The log is loaded a
+  // cycle ahead of the count, so exactly one offset reads the new log where
+  // the count is still old.
+  task automatic case_log_before_count();
+    int          bank;
+    logic [5:0]  entry;
+    logic [4:0]  core;
+    logic [1:0]  kind;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [1:0]  response;
+    bit          completed;
+    string       outcomes [2];
+    int          last_new [2];
+    bit          ordered  [2];
+    bank = 5;
+    u_axi.ready_delay_max = 0;
+    u_axi.data_delay_max  = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      outcomes[pass] = "";
+      last_new[pass] = -1;
+      ordered[pass]  = 1'b1;
+      for (int offset = 0; offset <= 24; offset++) begin
+        entry = 6'(offset + 32 * pass);
+        core  = 5'(offset + 7);
+        kind  = 2'(1 + offset % 3);
+        if (pass == 0) begin
+          old_value = 32'(reference.protocol_log[bank]);
+          new_value = {19'd0, kind, core, entry};
+        end else begin
+          old_value = 32'(reference.proto_errs[bank]);
+          new_value = old_value + 32'd1;
+        end
+        u_axi.drive_tick();
+        fork
+          u_axi.read(bank_reg(bank, pass == 0 ? W_PROTOCOL_LOG : W_PROTOCOL), data, response, completed);
+          begin
+            repeat (offset) @(negedge clk);
+            u_mesh.add_stray(bank, entry, core, rejected_flit(kind));
+          end
+        join
+        wait_mesh_idle();
+        if (!completed || response !== OKAY) begin
+          reference.fail($sformatf("cycle %0d: read of bank %0d word %0d answered %b", cycle, bank,
+                                   pass == 0 ? W_PROTOCOL_LOG : W_PROTOCOL, response));
+          outcomes[pass] = {outcomes[pass], "x"};
+        end else if (data === new_value) begin
+          if (last_new[pass] != offset - 1) ordered[pass] = 1'b0;
+          last_new[pass] = offset;
+          outcomes[pass] = {outcomes[pass], "N"};
+        end else if (data === old_value) begin
+          outcomes[pass] = {outcomes[pass], "O"};
+        end else begin
+          reference.fail($sformatf("cycle %0d: bank %0d word %0d reads %h, expected %h before or %h after the error",
+                                   cycle, bank, pass == 0 ? W_PROTOCOL_LOG : W_PROTOCOL, data, old_value,
+                                   new_value));
+          outcomes[pass] = {outcomes[pass], "x"};
+        end
+      end
+    end
+    $display("PROTOCOL_LOG read, error 0 to 24 cycles after the read starts (N new, O old):    %s", outcomes[0]);
+    $display("PROTOCOL_ERRORS read, error 0 to 24 cycles after the read starts (N new, O old): %s", outcomes[1]);
+    if (!ordered[0] || !ordered[1] || last_new[1] < 0 || last_new[0] >= 24 || last_new[0] != last_new[1] + 1) begin
+      reference.fail($sformatf("cycle %0d: expected one offset with the new log and the old count (last new log at %0d, count at %0d)",
+                               cycle, last_new[0], last_new[1]));
+    end
+    check_log(bank);
+  endtask
+
+  // Core reset: reads from the first cycle after it, and an error at the
+  // first response credit
+  task automatic case_log_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    string       outcomes;
+    int          reads;
+    core_reset(16);
+    outcomes = "";
+    reads    = 0;
+    do begin
+      read_reg(bank_reg(reads % NUM_BANKS, W_PROTOCOL_LOG), data, response);
+      reads++;
+      if (response === SLVERR) begin
+        outcomes = {outcomes, "S"};
+      end else if (response === OKAY && data === 32'd0) begin
+        outcomes = {outcomes, "0"};
+      end else begin
+        outcomes = {outcomes, "x"};
+        reference.fail($sformatf("cycle %0d: PROTOCOL_LOG of bank %0d reads %h (%b) after a core reset", cycle,
+                                 (reads - 1) % NUM_BANKS, data, response));
+      end
+    end while (response !== OKAY && reads < 20);
+    $display("PROTOCOL_LOG read from the first cycle after rst_n rises (S SLVERR, 0 zero): %s", outcomes);
+    if (response !== OKAY) begin
+      reference.fail($sformatf("cycle %0d: PROTOCOL_LOG not readable after %0d reads from the end of a core reset",
+                               cycle, reads));
+    end
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      check_reg(bank_reg(b, W_PROTOCOL_LOG));
+    end
+    wait_ready();
+
+    core_reset(16);
+    @(negedge clk);
+    u_mesh.add_stray(6, 6'h2A, 5'h15, u_mesh.BAD_BEAT1);
+    wait_ready();
+    wait_mesh_idle();
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      check_log(b);
+    end
+  endtask
+
+  task automatic test_protocol_log();
+    start_up();
+    reference.dirty_percent       = 0;
+    reference.stray_dirty_percent = 0;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      check_log(b);
+    end
+
+    case_log_fields();
+    case_log_back_to_back();
+    case_log_pending_entry();
+    case_log_before_count();
+
+    // Writes are ignored
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      write_reg(bank_reg(b, W_PROTOCOL_LOG), 32'hFFFF_FFFF);
+      write_reg(bank_reg(b, W_PROTOCOL_LOG), 32'h0000_0000, 4'h1);
+    end
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      check_reg(bank_reg(b, W_PROTOCOL_LOG));
+    end
+
+    // The log survives an AXI reset and is read in its first cycle after it
+    axi_reset(8);
+    check_reg(bank_reg(2, W_PROTOCOL_LOG));
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      check_reg(bank_reg(b, W_PROTOCOL_LOG));
+    end
+
+    case_log_reset();
+
+    drain();
+    check_credits_at_rest();
+    check_all_registers();
+  endtask
+
   initial begin
     rst_n     = 1'b0;
     rst_axi_n = 1'b0;
@@ -2867,16 +3138,17 @@ module sf_tb;
     $display("test %s seed %0d clk %0.3f ns", test, seed, period_ns);
 
     case (test)
-      "workload":    test_workload();
-      "evict":       test_evict();
-      "evict_dirty": test_evict_dirty();
-      "random":      test_random();
-      "conflicts":   test_conflicts();
-      "errors":      test_errors();
-      "csr":         test_csr();
-      "reset_core":  test_reset_core();
-      "reset_axi":   test_reset_axi();
-      "credits":     test_credits();
+      "workload":     test_workload();
+      "evict":        test_evict();
+      "evict_dirty":  test_evict_dirty();
+      "random":       test_random();
+      "conflicts":    test_conflicts();
+      "errors":       test_errors();
+      "csr":          test_csr();
+      "reset_core":   test_reset_core();
+      "reset_axi":    test_reset_axi();
+      "credits":      test_credits();
+      "protocol_log": test_protocol_log();
       default: reference.fail($sformatf("unknown test %s", test));
     endcase
     $display("test %s ended at cycle %0d", test, cycle);
diff --git a/tb/sf_tb_mesh.sv b/tb/sf_tb_mesh.sv
index 3a1afdd..0bc2926 100644
--- a/tb/sf_tb_mesh.sv
+++ b/tb/sf_tb_mesh.sv
@@ -405,8 +405,8 @@ module sf_tb_mesh (
         stat_acks++;
         stat_dirty_acks++;
         last_dirty_at = cycle;
-      end else begin
-        reference.protocol_error(int'(second_header[2:0]));
+      end else if (second_kind == BAD_PAIR) begin
+        reference.protocol_error(second_header, PROTO_BEAT1);
       end
       return;
     end
@@ -441,6 +441,9 @@ module sf_tb_mesh (
         stat_acks++;
       end
       ACK_DIRTY, BAD_DIRTY: begin
+        if (kind == BAD_DIRTY) begin
+          reference.protocol_error(flit_header, PROTO_DIRTY);
+        end
         second_beat   = 1'b1;
         second_kind   = kind;
         second_header = flit_header | 16'h8000;
@@ -466,7 +469,7 @@ module sf_tb_mesh (
         lone_pending = 1'b1;
       end
       default: begin
-        reference.protocol_error(int'(flit_header[2:0]));
+        reference.protocol_error(flit_header, kind == BAD_BEAT1 ? PROTO_BEAT1 : PROTO_CLEAN);
       end
     endcase
   endtask
