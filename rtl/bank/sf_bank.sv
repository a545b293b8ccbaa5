// ============================================================================
// sf_bank.sv : snoop filter bank partition
// ============================================================================
module sf_bank
  import sf_pkg::*;
#(
  parameter int PET_ENTRIES = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Request in, response out
  input  logic                  req_valid,
  input  logic [51:0]           req,
  output logic                  rsp_valid,
  output logic [47:0]           rsp_data,
  output logic                  init_done,

  // Snoop out, one credit a freed skid entry
  output logic                  snp_valid,
  output logic [70:0]           snp,
  input  logic                  snp_credit,

  // Mesh response in
  input  logic                  mrsp_valid,
  input  logic [12:0]           mrsp,
  input  logic [255:0]          mrsp_data,
  output logic                  dlb_low,

  // Writeback out
  output logic                  wb_req,
  input  logic                  wb_grant,
  output logic                  wb_valid,
  output logic [38:0]           wb_hdr,
  output logic [255:0]          wb_data,
  input  logic                  wb_done,

  // Register access
  input  logic                  csr_valid,
  input  logic                  csr_write,
  input  logic [3:0]            csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_ready,
  output logic [31:0]           csr_rdata,
  output logic                  err_fatal,
  output logic                  err_proto,

  // The scan enable opens the memory clock gates; the scan inputs are read
  // only by the chains stitched after synthesis
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  // ==========================================================================
  // Directory pipeline
  // ==========================================================================
  logic                  pet_match;
  logic                  pet_ready;
  logic [LA_BITS-8:0]    match_line;
  logic                  alloc_load;
  logic                  alloc_valid;
  logic [LA_BITS-8:0]    alloc_line;
  logic [NUM_CORES-1:0]  alloc_mask;
  logic [1:0]            inject;
  logic                  inject_used;
  logic                  event_lookup;
  logic                  event_hit;
  logic                  event_alloc;
  logic                  event_conflict;
  logic                  event_parity;
  logic                  event_tag;
  logic [12:0]           error_log;

  sf_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req            (req),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .init_done      (init_done),
    .match_line     (match_line),
    .pet_match      (pet_match),
    .pet_ready      (pet_ready),
    .alloc_load     (alloc_load),
    .alloc_valid    (alloc_valid),
    .alloc_line     (alloc_line),
    .alloc_mask     (alloc_mask),
    .inject         (inject),
    .inject_used    (inject_used),
    .event_lookup   (event_lookup),
    .event_hit      (event_hit),
    .event_alloc    (event_alloc),
    .event_conflict (event_conflict),
    .event_parity   (event_parity),
    .event_tag      (event_tag),
    .error_log      (error_log)
  );

  assign err_fatal = event_tag;

  // ==========================================================================
  // Pending-eviction table and snoops
  // ==========================================================================
  logic                  credit_ok;
  logic                  snoop_send;
  bank_snp_t             snoop;
  logic                  flit_valid;
  bank_mrsp_t            flit;
  logic                  slot_taken;
  logic                  beat0_reject;
  logic                  pair_commit;
  logic [ENTRY_BITS-1:0] wb_entry;
  logic [LA_BITS-8:0]    wb_line;
  logic [ENTRY_BITS-1:0] wb_done_entry;
  logic                  wb_line_done;
  logic                  event_eviction;
  logic [5:0]            in_use;

  sf_pet #(
    .ENTRIES(PET_ENTRIES)
  ) u_pet (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .match_line     (match_line),
    .match          (pet_match),
    .ready          (pet_ready),
    .alloc_load     (alloc_load),
    .alloc_valid    (alloc_valid),
    .alloc_line     (alloc_line),
    .alloc_mask     (alloc_mask),
    .credit_ok      (credit_ok),
    .snoop_send     (snoop_send),
    .snoop_sent     (snp_credit),
    .snoop          (snoop),
    .mrsp_valid     (mrsp_valid),
    .mrsp           (mrsp),
    .flit_valid     (flit_valid),
    .flit           (flit),
    .slot_taken     (slot_taken),
    .beat0_reject   (beat0_reject),
    .pair_commit    (pair_commit),
    .proto_error    (err_proto),
    .wb_entry       (wb_entry),
    .wb_line        (wb_line),
    .wb_done        (wb_line_done),
    .wb_done_entry  (wb_done_entry),
    .event_eviction (event_eviction),
    .in_use         (in_use)
  );

  sf_snpgen u_snpgen (
    .clk        (clk),
    .rst_n      (rst_n),
    .send       (snoop_send),
    .send_data  (snoop),
    .credit_ok  (credit_ok),
    .snp_valid  (snp_valid),
    .snp        (snp),
    .snp_credit (snp_credit)
  );

  // ==========================================================================
  // Dirty-line buffer and writeback
  // ==========================================================================
  logic                  lines_any;
  logic                  lines_two;
  logic [4:0]            pick_slot;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [CORE_BITS-1:0]  pick_core;
  logic                  take;
  logic                  dlb_read;
  logic [5:0]            dlb_read_addr;
  logic [255:0]          dlb_read_data;
  logic                  release_valid;
  logic [4:0]            release_slot;
  logic [5:0]            free_slots;

  sf_dlb u_dlb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .data_load     (mrsp_valid),
    .mrsp_data     (mrsp_data),
    .flit_valid    (flit_valid),
    .flit          (flit),
    .slot_taken    (slot_taken),
    .beat0_reject  (beat0_reject),
    .pair_commit   (pair_commit),
    .lines_any     (lines_any),
    .lines_two     (lines_two),
    .pick_slot     (pick_slot),
    .pick_entry    (pick_entry),
    .pick_core     (pick_core),
    .take          (take),
    .read          (dlb_read),
    .read_addr     (dlb_read_addr),
    .read_data     (dlb_read_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .free_count    (free_slots),
    .dlb_low       (dlb_low)
  );

  sf_wb u_wb (
    .clk           (clk),
    .rst_n         (rst_n),
    .wb_req        (wb_req),
    .wb_grant      (wb_grant),
    .wb_valid      (wb_valid),
    .wb_hdr        (wb_hdr),
    .wb_data       (wb_data),
    .wb_done       (wb_done),
    .lines_any     (lines_any),
    .lines_two     (lines_two),
    .pick_slot     (pick_slot),
    .pick_entry    (pick_entry),
    .pick_core     (pick_core),
    .take          (take),
    .read          (dlb_read),
    .read_addr     (dlb_read_addr),
    .read_data     (dlb_read_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .line_entry    (wb_entry),
    .line          (wb_line),
    .line_done     (wb_line_done),
    .done_entry    (wb_done_entry)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  sf_bank_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .csr_valid      (csr_valid),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ready      (csr_ready),
    .csr_rdata      (csr_rdata),
    .event_lookup   (event_lookup),
    .event_hit      (event_hit),
    .event_alloc    (event_alloc),
    .event_eviction (event_eviction),
    .event_conflict (event_conflict),
    .event_parity   (event_parity),
    .event_tag      (event_tag),
    .event_proto    (err_proto),
    .error_log      (error_log),
    .in_use         (in_use),
    .free_slots     (free_slots),
    .init_done      (init_done),
    .inject         (inject),
    .inject_used    (inject_used)
  );

  // Scan is inserted after synthesis
  assign scan_out = '0;

endmodule
