// ============================================================================
// lockstep_bank.sv : ECO 1 and wide banks compared in lockstep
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
  // Both banks on the same inputs
  // ==========================================================================
  logic         reference_rsp_valid;
  logic [47:0]  reference_rsp_data;
  logic         reference_init_done;
  logic         reference_snp_valid;
  logic [70:0]  reference_snp;
  logic         reference_dlb_low;
  logic         reference_wb_req;
  logic         reference_wb_valid;
  logic [38:0]  reference_wb_hdr;
  logic [255:0] reference_wb_data;
  logic         reference_csr_ready;
  logic [31:0]  reference_csr_rdata;
  logic         reference_err_fatal;
  logic         reference_err_proto;
  logic [3:0]   reference_scan_out;

  sf_bank_reference #(
    .PET_ENTRIES(PET_ENTRIES)
  ) u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req        (req),
    .rsp_valid  (reference_rsp_valid),
    .rsp_data   (reference_rsp_data),
    .init_done  (reference_init_done),
    .snp_valid  (reference_snp_valid),
    .snp        (reference_snp),
    .snp_credit (snp_credit),
    .mrsp_valid (mrsp_valid),
    .mrsp       (mrsp),
    .mrsp_data  (mrsp_data),
    .dlb_low    (reference_dlb_low),
    .wb_req     (reference_wb_req),
    .wb_grant   (wb_grant),
    .wb_valid   (reference_wb_valid),
    .wb_hdr     (reference_wb_hdr),
    .wb_data    (reference_wb_data),
    .wb_done    (wb_done),
    .csr_valid  (csr_valid),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ready  (reference_csr_ready),
    .csr_rdata  (reference_csr_rdata),
    .err_fatal  (reference_err_fatal),
    .err_proto  (reference_err_proto),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (reference_scan_out)
  );

  // The top sees the wide bank
  sf_bank_wide #(
    .PET_ENTRIES(PET_ENTRIES)
  ) u_wide (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req        (req),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .init_done  (init_done),
    .snp_valid  (snp_valid),
    .snp        (snp),
    .snp_credit (snp_credit),
    .mrsp_valid (mrsp_valid),
    .mrsp       (mrsp),
    .mrsp_data  (mrsp_data),
    .dlb_low    (dlb_low),
    .wb_req     (wb_req),
    .wb_grant   (wb_grant),
    .wb_valid   (wb_valid),
    .wb_hdr     (wb_hdr),
    .wb_data    (wb_data),
    .wb_done    (wb_done),
    .csr_valid  (csr_valid),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ready  (csr_ready),
    .csr_rdata  (csr_rdata),
    .err_fatal  (err_fatal),
    .err_proto  (err_proto),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Comparison at every rising edge
  // ==========================================================================
  // Values are taken with $sampled, as they stood before the edge, so that
  // the order in which the two banks update at the edge cannot show up as a
  // difference. The comparison runs from the first edge, through power-up
  // and every reset.
  localparam int MISMATCHES_SHOWN = 10;

  string       path;
  longint      cycles;
  longint      mismatches;
  longint      reset_cycles;
  longint      responses;
  longint      snoops;
  longint      writebacks;
  longint      registers;
  longint      updates [5];

  // Times print in ns. The testbench prints no time of its own with %t.
  initial begin
    $timeformat(-9, 3, "", 0);
    path         = $sformatf("%m");
    cycles       = 0;
    mismatches   = 0;
    reset_cycles = 0;
    responses    = 0;
    snoops       = 0;
    writebacks   = 0;
    registers    = 0;
    updates      = '{default: 0};
  end

  function automatic void compare(input string port, input logic [255:0] reference,
                                  input logic [255:0] wide);
    if (wide !== reference) begin
      mismatches++;
      if (mismatches <= MISMATCHES_SHOWN) begin
        $display("LOCKSTEP MISMATCH %s %s cycle %0d time %t reference %0h wide %0h",
                 path, port, cycles, $realtime, reference, wide);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycles++;
    compare("rsp_valid", $sampled(reference_rsp_valid), $sampled(rsp_valid));
    compare("rsp_data",  $sampled(reference_rsp_data),  $sampled(rsp_data));
    compare("init_done", $sampled(reference_init_done), $sampled(init_done));
    compare("snp_valid", $sampled(reference_snp_valid), $sampled(snp_valid));
    compare("snp",       $sampled(reference_snp),       $sampled(snp));
    compare("dlb_low",   $sampled(reference_dlb_low),   $sampled(dlb_low));
    compare("wb_req",    $sampled(reference_wb_req),    $sampled(wb_req));
    compare("wb_valid",  $sampled(reference_wb_valid),  $sampled(wb_valid));
    compare("wb_hdr",    $sampled(reference_wb_hdr),    $sampled(wb_hdr));
    compare("wb_data",   $sampled(reference_wb_data),   $sampled(wb_data));
    compare("csr_ready", $sampled(reference_csr_ready), $sampled(csr_ready));
    compare("csr_rdata", $sampled(reference_csr_rdata), $sampled(csr_rdata));
    compare("err_fatal", $sampled(reference_err_fatal), $sampled(err_fatal));
    compare("err_proto", $sampled(reference_err_proto), $sampled(err_proto));
    compare("scan_out",  $sampled(reference_scan_out),  $sampled(scan_out));
  end

  // ==========================================================================
  // Traffic seen, for the verdict
  // ==========================================================================
  // Directory updates are counted by kind in the reference bank's B+3 stage
  // (fill, share, drop, disable, clear).
  int kind;

  always @(posedge clk) begin
    if ($sampled(rst_n) !== 1'b1) reset_cycles++;
    if ($sampled(reference_rsp_valid) === 1'b1) responses++;
    if ($sampled(reference_snp_valid) === 1'b1) snoops++;
    if ($sampled(reference_wb_valid) === 1'b1) writebacks++;
    if ($sampled(reference_csr_ready) === 1'b1) registers++;
    if ($sampled(u_reference.u_lookup.s3_valid) === 1'b1) begin
      kind = int'($sampled(u_reference.u_lookup.s3_kind));
      if (kind >= 0 && kind < 5) updates[kind]++;
    end
  end

  final begin
    $display("LOCKSTEP %s cycles %0d mismatches %0d reset %0d responses %0d snoops %0d writebacks %0d registers %0d fills %0d shares %0d drops %0d disables %0d clears %0d",
             path, cycles, mismatches, reset_cycles, responses, snoops, writebacks, registers,
             updates[0], updates[1], updates[2], updates[3], updates[4]);
  end

endmodule
