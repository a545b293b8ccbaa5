Derivative wide: the directory as eight 256x64 macros, one way each
(the architecture plan, section 11; the specification, section 15).
A lookup reads all eight, an update writes only the macro of the way
whose entry it changes, and the clear after reset writes all eight.
The cycle of every read and write is that of release 1.3: the read at
B+1 and the write at B+4. Release 1.3 wrote the changed entry's partner
way back from the B+1 read; the scheduler rules (a_spacing, a_same_set)
keep any write to the same set out of B+1..B+4, so the partner's word in
the macro is the one read and leaving it unwritten changes no later read.
Applied after eco/eco1.patch.

--- a/rtl/bank/sf_lookup.sv
+++ b/rtl/bank/sf_lookup.sv
@@ -139,22 +139,24 @@
   // ==========================================================================
   // B+1: directory read, B+4: directory write
   // ==========================================================================
+  // One macro a way: a lookup reads all eight, an update writes only the
+  // way whose entry it changes, and the clear writes all eight.
   logic         s4_valid;
-  logic [1:0]   s4_macro;
+  logic [2:0]   s4_macro;
   logic [7:0]   s4_set;
-  logic [127:0] s4_word;
+  logic [63:0]  s4_word;
 
   logic [7:0]   ram_addr;
-  logic [127:0] ram_wdata;
-  logic [3:0]   ram_enable;
-  logic [3:0]   ram_write;
-  logic [127:0] ram_rdata [4];
+  logic [63:0]  ram_wdata;
+  logic [7:0]   ram_enable;
+  logic [7:0]   ram_write;
+  logic [63:0]  ram_rdata [8];
 
   assign ram_addr  = clearing ? clear_set : (s4_valid ? s4_set : s1_req.set);
   assign ram_wdata = clearing ? '0 : s4_word;
 
-  for (genvar m = 0; m < 4; m++) begin : g_dir
-    assign ram_write[m]  = clearing | (s4_valid & (s4_macro == 2'(m)));
+  for (genvar m = 0; m < 8; m++) begin : g_dir
+    assign ram_write[m]  = clearing | (s4_valid & (s4_macro == 3'(m)));
     assign ram_enable[m] = ram_write[m] | s1_valid;
 
     sf_dir_ram u_ram (
@@ -191,7 +193,7 @@
   dir_entry_t [NUM_WAYS-1:0] way_entry;
 
   for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
-    assign way_entry[w] = ram_rdata[w/2][(w%2)*64 +: 64];
+    assign way_entry[w] = ram_rdata[w];
   end
 
   // Per-way flags
@@ -448,14 +450,12 @@
   /* verilator lint_off UNUSEDSIGNAL */
   dir_entry_t           old_entry;
   /* verilator lint_on UNUSEDSIGNAL */
-  dir_entry_t           partner_entry;
   dir_entry_t           new_entry;
   logic [NUM_CORES-1:0] core_bit;
   logic [NUM_CORES-1:0] remaining;
   logic [1:0]           shared_state;
 
   assign old_entry     = s3_entry[s3_way];
-  assign partner_entry = s3_entry[s3_way ^ 3'd1];
   assign core_bit      = NUM_CORES'(1) << s3_core;
   assign remaining     = old_entry.presence & ~core_bit;
 
@@ -506,9 +506,9 @@
 
   always_ff @(posedge clk) begin
     if (s3_valid) begin
-      s4_macro <= s3_way[2:1];
+      s4_macro <= s3_way;
       s4_set   <= s3_set;
-      s4_word  <= s3_way[0] ? {new_entry, partner_entry} : {partner_entry, new_entry};
+      s4_word  <= new_entry;
     end
   end
 
--- a/rtl/common/sf_dir_ram.sv
+++ b/rtl/common/sf_dir_ram.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// sf_dir_ram.sv : directory word store, 256 x 128 single port
+// sf_dir_ram.sv : directory way store, 256 x 64 single port
 // ============================================================================
 module sf_dir_ram (
   input  logic         clk,
@@ -7,8 +7,8 @@
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
-  input  logic [127:0] wdata,
-  output logic [127:0] rdata
+  input  logic [63:0]  wdata,
+  output logic [63:0]  rdata
 );
 
   // The macro's clock is open only in the cycles that it is enabled.
@@ -21,7 +21,7 @@
     .gclk    (gclk)
   );
 
-  fakeram_256x128 u_macro (
+  fakeram_256x64 u_macro (
     .clk     (gclk),
     .ce_in   (enable),
     .we_in   (write),
