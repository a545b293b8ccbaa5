// ============================================================================
// four_state_tb.sv : control outputs known after reset
// ============================================================================
`timescale 1ns / 1ps

module four_state_tb;

  import sf_pkg::*;

  localparam real        PERIOD_NS    = 1.25;
  localparam int         RESET_CYCLES = 20;
  localparam int         CHECKED_FROM = 16;
  localparam int         LAST_CYCLE   = 700;
  localparam logic [3:0] SLICE        = 4'd11;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk;
  logic axi_clk;
  int   cycle;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk     = 1'b0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         rst_n;
  logic         rst_axi_n;
  logic         tp_req_valid;
  logic [71:0]  tp_req_data;
  logic [7:0]   tp_req_credit;
  logic         tp_rsp_valid;
  logic [47:0]  tp_rsp_data;
  logic         mesh_snp_valid;
  logic [79:0]  mesh_snp_data;
  logic         mesh_snp_credit;
  logic         mesh_rsp_valid;
  logic [15:0]  mesh_rsp_hdr;
  logic [255:0] mesh_rsp_data;
  logic         mesh_rsp_credit;
  logic         ha_wb_valid;
  logic [47:0]  ha_wb_hdr;
  logic [255:0] ha_wb_data;
  logic         ha_wb_ready;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  sf_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .rst_axi_n       (rst_axi_n),
    .slice_id        (SLICE),
    .tp_req_valid    (tp_req_valid),
    .tp_req_data     (tp_req_data),
    .tp_req_credit   (tp_req_credit),
    .tp_rsp_valid    (tp_rsp_valid),
    .tp_rsp_data     (tp_rsp_data),
    .mesh_snp_valid  (mesh_snp_valid),
    .mesh_snp_data   (mesh_snp_data),
    .mesh_snp_credit (mesh_snp_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_hdr    (mesh_rsp_hdr),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit),
    .ha_wb_valid     (ha_wb_valid),
    .ha_wb_hdr       (ha_wb_hdr),
    .ha_wb_data      (ha_wb_data),
    .ha_wb_ready     (ha_wb_ready),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_irq         (axi_irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  logic [21:0] control;
  assign control = {tp_req_credit, tp_rsp_valid, mesh_snp_valid, mesh_rsp_credit, ha_wb_valid,
                    axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
                    axi_rresp, axi_irq};

  string control_names [22] = '{
    "tp_req_credit[7]", "tp_req_credit[6]", "tp_req_credit[5]", "tp_req_credit[4]",
    "tp_req_credit[3]", "tp_req_credit[2]", "tp_req_credit[1]", "tp_req_credit[0]",
    "tp_rsp_valid", "mesh_snp_valid", "mesh_rsp_credit", "ha_wb_valid",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]", "axi_bresp[0]",
    "axi_arready", "axi_rvalid", "axi_rresp[1]", "axi_rresp[0]", "axi_irq"
  };

  int unknown_cycles [22];
  int first_unknown  [22];
  int data_unknown_cycles;
  int credits_seen;
  int responses_seen;
  int reads_done;

  initial begin
    for (int i = 0; i < 22; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1;
    end
    data_unknown_cycles = 0;
    credits_seen        = 0;
    responses_seen      = 0;
    reads_done          = 0;
  end

  // Sampled on the falling edge, half a cycle after the outputs change
  always @(negedge clk) begin
    if (cycle >= CHECKED_FROM && cycle <= LAST_CYCLE) begin
      for (int i = 0; i < 22; i++) begin
        if ($isunknown(control[21 - i])) begin
          unknown_cycles[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
          end
        end
      end
      if (tp_rsp_valid === 1'b1 && $isunknown(tp_rsp_data)) begin
        data_unknown_cycles++;
      end
      if (!$isunknown(tp_req_credit)) begin
        credits_seen += $countones(tp_req_credit);
      end
      if (tp_rsp_valid === 1'b1) begin
        responses_seen++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Both resets are held together for 20 clk cycles, longer than the 16 clk
  // and 8 axi_clk cycles that each needs. Every other input is idle and
  // known, so an unknown output can only come from a register left unreset.
  function automatic logic [71:0] lookup(input logic [39:0] line, input logic [10:0] id);
    logic [63:0] payload;
    payload = {4'd0, line, id, 5'd3, 4'd0};
    return {secded_check(payload), payload};
  endfunction

  initial begin
    rst_n           = 1'b0;
    rst_axi_n       = 1'b0;
    tp_req_valid    = 1'b0;
    tp_req_data     = '0;
    mesh_snp_credit = 1'b0;
    mesh_rsp_valid  = 1'b0;
    mesh_rsp_hdr    = '0;
    mesh_rsp_data   = '0;
    ha_wb_ready     = 1'b1;
    axi_awvalid     = 1'b0;
    axi_awaddr      = '0;
    axi_wvalid      = 1'b0;
    axi_wdata       = '0;
    axi_wstrb       = '0;
    axi_bready      = 1'b1;
    axi_arvalid     = 1'b0;
    axi_araddr      = '0;
    axi_rready      = 1'b1;
    scan_en         = 1'b0;
    scan_in         = '0;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n     = 1'b1;
    rst_axi_n = 1'b1;

    // One register read once the AXI domain is out of reset
    repeat (20) @(posedge clk);
    @(posedge axi_clk);
    #0.1;
    axi_araddr  = 12'h000;
    axi_arvalid = 1'b1;
    @(posedge axi_clk);
    while (axi_arready !== 1'b1) begin
      @(posedge axi_clk);
    end
    #0.1;
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && cycle < LAST_CYCLE) begin
      @(posedge axi_clk);
    end
    reads_done++;

    // One lookup to bank 0 once its credits are back
    wait (credits_seen >= 4 || cycle >= LAST_CYCLE - 20);
    @(posedge clk);
    #0.1;
    tp_req_data  = lookup({25'h0_0123, 8'h21, 3'd0, SLICE}, 11'h5a);
    tp_req_valid = 1'b1;
    @(posedge clk);
    #0.1;
    tp_req_valid = 1'b0;

    wait (cycle >= LAST_CYCLE);
    @(posedge clk);
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  task automatic report();
    int unknown_outputs;
    unknown_outputs = 0;
    for (int i = 0; i < 22; i++) begin
      if (unknown_cycles[i] > 0) begin
        unknown_outputs++;
        $display("FAIL  %s unknown in %0d cycles, first at cycle %0d", control_names[i],
                 unknown_cycles[i], first_unknown[i]);
      end
    end
    $display("NOTE  cycles                 %0d to %0d checked, reset released at cycle %0d", CHECKED_FROM, LAST_CYCLE,
             RESET_CYCLES);
    $display("NOTE  traffic                %0d request credits, %0d responses, %0d register reads, %0d unknown response data",
             credits_seen, responses_seen, reads_done, data_unknown_cycles);
    if (credits_seen < 32 || responses_seen != 1 || reads_done != 1) begin
      $display("FAIL  four-state: the design did not leave reset as expected (32 credits, 1 response, 1 read)");
      $error("four-state check failed");
    end else if (unknown_outputs > 0) begin
      $display("FAIL  four-state: %0d of 22 control outputs unknown after reset", unknown_outputs);
      $error("four-state check failed");
    end else begin
      $display("PASS  control outputs         22 known in every cycle from %0d to %0d", CHECKED_FROM, LAST_CYCLE);
      $display("PASS  four-state");
    end
  endtask

endmodule
