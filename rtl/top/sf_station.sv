// ============================================================================
// sf_station.sv : spine station serving one column of two banks
// ============================================================================
module sf_station
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  output logic                  bank_rst_n,

  // Request tap
  input  logic [1:0]            req_valid,
  input  logic [51:0]           req,
  output logic [1:0]            bank_req_valid,
  output logic [51:0]           bank_req,

  // Response merge
  input  logic [1:0]            bank_rsp_valid,
  input  logic [1:0][47:0]      bank_rsp_data,
  input  logic                  rsp_valid_in,
  input  logic [47:0]           rsp_data_in,
  output logic                  rsp_valid_out,
  output logic [47:0]           rsp_data_out,
  input  logic [1:0]            bank_init_done,
  output logic [1:0]            init_done,

  // Snoop skid queues
  input  logic [1:0]            bank_snp_valid,
  input  logic [1:0][70:0]      bank_snp,
  output logic [1:0]            bank_snp_credit,
  output logic [1:0][1:0]       snp_count,
  input  logic [1:0]            snp_grant,
  input  logic [70:0]           snp_in,
  output logic [70:0]           snp_out,

  // Mesh response tap
  input  logic [1:0]            mrsp_valid,
  input  logic [12:0]           mrsp,
  input  logic [255:0]          mrsp_data,
  output logic [1:0]            bank_mrsp_valid,
  output logic [12:0]           bank_mrsp,
  output logic [255:0]          bank_mrsp_data,
  input  logic [1:0]            bank_dlb_low,
  input  logic                  dlb_low_in,
  output logic                  dlb_low_out,

  // Writeback
  input  logic [1:0]            bank_wb_req,
  output logic [1:0]            wb_req,
  input  logic [1:0]            wb_grant,
  input  logic [1:0]            wb_done,
  output logic [1:0]            bank_wb_grant,
  output logic [1:0]            bank_wb_done,
  input  logic [1:0]            bank_wb_valid,
  input  logic [1:0][38:0]      bank_wb_hdr,
  input  logic [1:0][255:0]     bank_wb_data,
  input  logic                  wb_valid_in,
  input  logic [38:0]           wb_hdr_in,
  input  logic [255:0]          wb_data_in,
  output logic                  wb_valid_out,
  output logic [38:0]           wb_hdr_out,
  output logic [255:0]          wb_data_out,

  // Register access
  input  logic [1:0]            csr_valid,
  input  logic                  csr_write,
  input  logic [3:0]            csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic [1:0]            bank_csr_valid,
  output logic                  bank_csr_write,
  output logic [3:0]            bank_csr_addr,
  output logic [31:0]           bank_csr_wdata,
  input  logic [1:0]            bank_csr_ready,
  input  logic [1:0][31:0]      bank_csr_rdata,
  input  logic                  csr_ready_in,
  input  logic [31:0]           csr_rdata_in,
  output logic                  csr_ready_out,
  output logic [31:0]           csr_rdata_out,

  // Error events
  input  logic [1:0]            bank_err_fatal,
  input  logic [1:0]            bank_err_proto,
  input  logic                  err_fatal_in,
  input  logic                  err_proto_in,
  output logic                  err_fatal_out,
  output logic                  err_proto_out
);

  // ------------------------------------------------------------------------
  // Reset stage of the two banks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_core_n;
  end

  // ------------------------------------------------------------------------
  // Request and mesh response taps
  // ------------------------------------------------------------------------
  assign bank_req_valid  = req_valid;
  assign bank_req        = req;
  assign bank_mrsp_valid = mrsp_valid;
  assign bank_mrsp       = mrsp;
  assign bank_mrsp_data  = mrsp_data;

  // ------------------------------------------------------------------------
  // Response merge
  // ------------------------------------------------------------------------
  assign rsp_valid_out = rsp_valid_in | (|bank_rsp_valid);
  assign rsp_data_out  = rsp_data_in
                       | (bank_rsp_data[0] & {48{bank_rsp_valid[0]}})
                       | (bank_rsp_data[1] & {48{bank_rsp_valid[1]}});

  // ------------------------------------------------------------------------
  // Snoop skid queues
  // ------------------------------------------------------------------------
  logic [1:0][SNOOP_SKID-1:0][70:0] snp_slot;
  logic [1:0][1:0]                  snp_fill;

  for (genvar j = 0; j < 2; j++) begin : g_skid
    assign snp_fill[j] = snp_count[j] - 2'(snp_grant[j]);

    always_ff @(posedge clk) begin
      if (!bank_rst_n) begin
        snp_count[j]       <= '0;
        bank_snp_credit[j] <= 1'b0;
      end else begin
        snp_count[j]       <= snp_count[j] + 2'(bank_snp_valid[j]) - 2'(snp_grant[j]);
        bank_snp_credit[j] <= snp_grant[j];
      end
    end

    // The head always sits in the first slot, so the spine sees a flop. A
    // new snoop takes the first slot behind those that remain after a pop.
    always_ff @(posedge clk) begin
      if (snp_grant[j]) begin
        for (int i = 0; i < SNOOP_SKID - 1; i++) begin
          snp_slot[j][i] <= snp_slot[j][i+1];
        end
      end
      for (int i = 0; i < SNOOP_SKID; i++) begin
        if (bank_snp_valid[j] && (snp_fill[j] == 2'(i))) begin
          snp_slot[j][i] <= bank_snp[j];
        end
      end
    end
  end

  assign snp_out = snp_in
                 | (snp_slot[0][0] & {71{snp_grant[0]}})
                 | (snp_slot[1][0] & {71{snp_grant[1]}});

  // ------------------------------------------------------------------------
  // Bank status
  // ------------------------------------------------------------------------
  logic dlb_low;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      init_done <= '0;
      dlb_low   <= 1'b0;
    end else begin
      init_done <= bank_init_done;
      dlb_low   <= |bank_dlb_low;
    end
  end

  assign dlb_low_out = dlb_low_in | dlb_low;

  // ------------------------------------------------------------------------
  // Writeback beat register
  // ------------------------------------------------------------------------
  logic         wb_valid;
  logic [38:0]  wb_hdr;
  logic [255:0] wb_data;

  assign wb_req        = bank_wb_req;
  assign bank_wb_grant = wb_grant;
  assign bank_wb_done  = wb_done;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= |bank_wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_hdr  <= (bank_wb_hdr[0] & {39{bank_wb_valid[0]}})
             | (bank_wb_hdr[1] & {39{bank_wb_valid[1]}});
    wb_data <= (bank_wb_data[0] & {256{bank_wb_valid[0]}})
             | (bank_wb_data[1] & {256{bank_wb_valid[1]}});
  end

  assign wb_valid_out = wb_valid_in | wb_valid;
  assign wb_hdr_out   = wb_hdr_in | wb_hdr;
  assign wb_data_out  = wb_data_in | wb_data;

  // ------------------------------------------------------------------------
  // Register access stage
  // ------------------------------------------------------------------------
  logic        csr_ready;
  logic [31:0] csr_rdata;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      bank_csr_valid <= '0;
      csr_ready      <= 1'b0;
    end else begin
      bank_csr_valid <= csr_valid;
      csr_ready      <= |bank_csr_ready;
    end
  end

  // The access fields load only for this column's banks, which keeps the
  // four stages apart in synthesis and quiet on other columns' accesses.
  always_ff @(posedge clk) begin
    if (csr_valid != 2'b00) begin
      bank_csr_write <= csr_write;
      bank_csr_addr  <= csr_addr;
      bank_csr_wdata <= csr_wdata;
    end
    csr_rdata <= (bank_csr_rdata[0] & {32{bank_csr_ready[0]}})
               | (bank_csr_rdata[1] & {32{bank_csr_ready[1]}});
  end

  assign csr_ready_out = csr_ready_in | csr_ready;
  assign csr_rdata_out = csr_rdata_in | csr_rdata;

  // ------------------------------------------------------------------------
  // Error events
  // ------------------------------------------------------------------------
  logic err_fatal;
  logic err_proto;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      err_fatal <= 1'b0;
      err_proto <= 1'b0;
    end else begin
      err_fatal <= |bank_err_fatal;
      err_proto <= |bank_err_proto;
    end
  end

  assign err_fatal_out = err_fatal_in | err_fatal;
  assign err_proto_out = err_proto_in | err_proto;

endmodule
