// ============================================================================
// sf_tb.sv : self-checking testbench of the snoop filter top
// ============================================================================
`timescale 1ns / 1ps

module sf_tb;

  import sf_pkg::*;
  import sf_ref_pkg::*;

  localparam logic [3:0] SLICE  = 4'd11;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks: axi_clk rises on every second rising edge of clk
  // --------------------------------------------------------------------------
  real    period_ns;
  logic   clk;
  logic   axi_clk;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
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
  logic         armed;
  logic         agent_rst_n;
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
  logic [35:0]  scan_out;

  assign agent_rst_n = rst_n & armed;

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
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Neighbours
  // --------------------------------------------------------------------------
  sf_tb_llc u_llc (
    .clk           (clk),
    .rst_n         (agent_rst_n),
    .cycle         (cycle),
    .slice_id      (SLICE),
    .tp_req_valid  (tp_req_valid),
    .tp_req_data   (tp_req_data),
    .tp_req_credit (tp_req_credit),
    .tp_rsp_valid  (tp_rsp_valid),
    .tp_rsp_data   (tp_rsp_data)
  );

  sf_tb_mesh u_mesh (
    .clk             (clk),
    .rst_n           (agent_rst_n),
    .cycle           (cycle),
    .mesh_snp_valid  (mesh_snp_valid),
    .mesh_snp_data   (mesh_snp_data),
    .mesh_snp_credit (mesh_snp_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_hdr    (mesh_rsp_hdr),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit)
  );

  sf_tb_home u_home (
    .clk         (clk),
    .rst_n       (agent_rst_n),
    .cycle       (cycle),
    .ha_wb_valid (ha_wb_valid),
    .ha_wb_hdr   (ha_wb_hdr),
    .ha_wb_data  (ha_wb_data),
    .ha_wb_ready (ha_wb_ready)
  );

  sf_tb_axi u_axi (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_axi_n   (rst_axi_n),
    .cycle       (cycle),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_irq     (axi_irq)
  );

  // --------------------------------------------------------------------------
  // Verdict and watchdog
  // --------------------------------------------------------------------------
  string  test;
  int     seed;
  longint cycle_limit;

  task automatic finish_run();
    if (reference.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", reference.errors);
      $error("%0d errors", reference.errors);
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (reference != null && reference.errors >= reference.error_limit) begin
      $display("cycle %0d: stopping after %0d errors", cycle, reference.errors);
      finish_run();
    end
    if (cycle > cycle_limit) begin
      reference.fail($sformatf("watchdog: test %s still running at cycle %0d", test, cycle));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // No transfer while rst_n is low, after its first cycle
  // --------------------------------------------------------------------------
  int reset_cycles;

  always @(negedge clk) begin
    if (!armed || rst_n) begin
      reset_cycles = 0;
    end else begin
      reset_cycles++;
      if (reset_cycles >= 2 && (tp_rsp_valid !== 1'b0 || mesh_snp_valid !== 1'b0 || ha_wb_valid !== 1'b0
                                || tp_req_credit !== 8'd0 || mesh_rsp_credit !== 1'b0)) begin
        reference.fail($sformatf("cycle %0d: an output is active in reset cycle %0d", cycle, reset_cycles));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    reference.core_reset();
  endtask

  task automatic release_core_reset();
    rst_n <= 1'b1;
  endtask

  task automatic core_reset(int length);
    assert_core_reset();
    repeat (length - 1) @(negedge clk);
    release_core_reset();
  endtask

  task automatic axi_reset(int length);
    u_axi.drive_tick();
    rst_axi_n <= 1'b0;
    repeat (length) u_axi.drive_tick();
    reference.axi_reset();
    rst_axi_n <= 1'b1;
  endtask

  // Credits back for every bank after the directory clear
  task automatic wait_ready();
    longint start;
    start = cycle;
    forever begin
      bit ready;
      @(negedge clk);
      ready = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (u_llc.returned[b] < TP_CREDITS) ready = 1'b0;
      end
      if (ready) break;
      if (cycle - start > 2000) begin
        reference.fail($sformatf("cycle %0d: tp_ credits not back %0d cycles after reset", cycle, cycle - start));
        finish_run();
      end
    end
  endtask

  // Everything answered, acknowledged and written back
  task automatic drain(int limit = 6000);
    longint start;
    start = cycle;
    while (!(u_llc.idle() && u_mesh.idle() && u_home.idle() && reference.pending_victims() == 0)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        reference.fail($sformatf("cycle %0d: not drained after %0d cycles (requests %0d, victims %0d, mesh idle %0d, home idle %0d)",
                                 cycle, limit, u_llc.queued(), reference.pending_victims(), u_mesh.idle(),
                                 u_home.idle()));
        finish_run();
      end
    end
    repeat (40) @(negedge clk);
    reference.settle(cycle);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit completed;
    u_axi.read(address, data, response, completed);
    if (!completed) begin
      reference.fail($sformatf("cycle %0d: read of %h cut short", cycle, address));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit         completed;
    logic [1:0] response;
    u_axi.write(address, data, strobe, response, completed);
    if (!completed) begin
      reference.fail($sformatf("cycle %0d: write of %h cut short", cycle, address));
    end else if (response !== OKAY) begin
      reference.fail($sformatf("cycle %0d: write of %h to %h answered %b", cycle, data, address, response));
    end
  endtask

  task automatic check_reg(input logic [11:0] address);
    span_t      value;
    bit         mapped;
    bit         core_domain;
    logic [31:0] data;
    logic [1:0] response;
    value = reference.expect_reg(address, mapped, core_domain);
    read_reg(address, data, response);
    if (!mapped) begin
      if (response !== SLVERR) begin
        reference.fail($sformatf("cycle %0d: read of unmapped %h answered %b", cycle, address, response));
      end
    end else if (response !== OKAY) begin
      reference.fail($sformatf("cycle %0d: read of %h answered %b", cycle, address, response));
    end else if (longint'(data) < value.low || longint'(data) > value.high) begin
      reference.fail($sformatf("cycle %0d: register %h reads %h, expected %h to %h", cycle, address, data,
                               value.low, value.high));
    end
  endtask

  task automatic check_irq();
    repeat (8) u_axi.drive_tick();
    if (axi_irq !== reference.irq_expected()) begin
      reference.fail($sformatf("cycle %0d: axi_irq %b, expected %b (status %b enable %b)", cycle, axi_irq,
                               reference.irq_expected(), reference.irq_status, reference.irq_enable));
    end
  endtask

  task automatic check_all_registers();
    for (int a = 0; a <= 'h18; a += 4) begin
      check_reg(12'(a));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w <= W_INJECT; w++) begin
        check_reg(bank_reg(b, w));
      end
    end
    check_irq();
  endtask

  task automatic check_credits_at_rest();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (u_llc.credits[b] != TP_CREDITS - u_llc.lost[b]) begin
        reference.fail($sformatf("cycle %0d: bank %0d holds %0d tp_ credits at rest, expected %0d", cycle, b,
                                 u_llc.credits[b], TP_CREDITS - u_llc.lost[b]));
      end
    end
    if (u_mesh.response_credits != MESH_RSP_CREDITS) begin
      reference.fail($sformatf("cycle %0d: %0d mesh response credits at rest, expected %0d", cycle,
                               u_mesh.response_credits, MESH_RSP_CREDITS));
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed requests
  // --------------------------------------------------------------------------
  function automatic logic [39:0] line(int bank, int set, int tag);
    return make_la(SLICE, bank, set, 25'(tag));
  endfunction

  function automatic sf_ref_request send(logic [3:0] op, int core, logic [39:0] la);
    sf_ref_request request;
    request = u_llc.make(op, core, la);
    u_llc.push(request);
    return request;
  endfunction

  task automatic wait_done(sf_ref_request request, int limit = 4000);
    longint start;
    start = cycle;
    while (!request.done) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        reference.fail($sformatf("cycle %0d: request op %0d la %h not done after %0d cycles", cycle, request.op,
                                 request.la, limit));
        finish_run();
      end
    end
  endtask

  task automatic expect_response(sf_ref_request request, bit hit, int way, logic [31:0] presence, bit conflict);
    wait_done(request);
    if (request.response !== {request.id, conflict, presence, 3'(way), hit}) begin
      reference.fail($sformatf("cycle %0d: request op %0d la %h answered %h, expected hit %0d way %0d presence %h conflict %0d",
                               cycle, request.op, request.la, request.response, hit, way, presence, conflict));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reports
  // --------------------------------------------------------------------------
  task automatic report_latency();
    longint seen;
    longint p50;
    longint p90;
    longint p99;
    seen = 0;
    p50  = -1;
    p90  = -1;
    p99  = -1;
    foreach (u_llc.latency_histogram[i]) begin
      seen += u_llc.latency_histogram[i];
      if (p50 < 0 && seen * 100 >= u_llc.latency_count * 50) p50 = i;
      if (p90 < 0 && seen * 100 >= u_llc.latency_count * 90) p90 = i;
      if (p99 < 0 && seen * 100 >= u_llc.latency_count * 99) p99 = i;
    end
    $display("latency over %0d responses: min %0d  p50 %0d  p90 %0d  p99 %0d  max %0d  mean %0.2f cycles",
             u_llc.latency_count, u_llc.latency_min, p50, p90, p99, u_llc.latency_max,
             real'(u_llc.latency_sum) / real'(u_llc.latency_count > 0 ? u_llc.latency_count : 1));
    $display("longest queue wait %0d cycles; requests to an idle bank, each checked for 6 cycles: %0d",
             u_llc.latency_max - 6, u_llc.idle_checked);
  endtask

  task automatic report_mix();
    $display("mix: hits %0d  misses %0d  allocations %0d  evictions %0d  conflicts %0d  dirty lines %0d",
             reference.stat_hits, reference.stat_misses, reference.stat_allocs, reference.stat_evicts,
             reference.stat_conflicts, reference.stat_dirty);
    $display("evictions: %0d completed, mean %0.1f cycles to the snoop and %0.1f to completion; conflicts on a full table %0d, other eviction conflicts %0d",
             reference.stat_completed,
             real'(reference.stat_snoop_wait) / real'(reference.stat_completed > 0 ? reference.stat_completed : 1),
             real'(reference.stat_residency) / real'(reference.stat_completed > 0 ? reference.stat_completed : 1),
             reference.stat_full_conflicts, reference.stat_busy_conflicts);
    $display("mesh: snoops %0d  acknowledgments %0d  dirty %0d  credit stalls %0d; home: lines %0d",
             u_mesh.stat_snoops, u_mesh.stat_acks, u_mesh.stat_dirty_acks, u_mesh.stat_credit_stalls,
             u_home.lines);
    $display("requests checked for the bare latency of 6 cycles: %0d", u_llc.idle_checked);
    $display("writeback order: %0d lines checked against the slots, %0d with other settled lines waiting; placement lost %0d times",
             reference.stat_order_checked, reference.stat_order_decided, reference.stat_slots_lost);
  endtask

  // --------------------------------------------------------------------------
  // Start: both resets from time zero
  // --------------------------------------------------------------------------
  task automatic start_up();
    rst_n     <= 1'b0;
    rst_axi_n <= 1'b0;
    armed     <= 1'b1;
    repeat (20) @(negedge clk);
    reference.core_reset();
    reference.axi_reset();
    rst_n     <= 1'b1;
    rst_axi_n <= 1'b1;
    u_axi.checking = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained traffic over all banks
  // --------------------------------------------------------------------------
  task automatic test_workload();
    longint window;
    start_up();
    reference.dirty_percent = 30;
    u_home.ready_percent    = 90;
    u_llc.set_count         = 24;
    u_llc.tag_count         = 12;
    u_llc.traffic           = 1;
    repeat (1500) @(negedge clk);

    window = 8000;
    u_llc.clear_statistics();
    u_llc.window_start = cycle;
    u_llc.window_end   = cycle + window;
    repeat (window) @(negedge clk);
    u_llc.traffic = 0;
    $display("FIGURE lookups_per_kcycle %0d", u_llc.window_responses * 1000 / window);
    report_latency();
    report_mix();

    drain();
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Evictions of one bank over the 80-cycle mesh round trip
  // --------------------------------------------------------------------------
  task automatic test_evict();
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [1:0]  response;
    longint      first_cycle;
    longint      last_cycle;
    longint      model_first;
    start_up();
    reference.dirty_percent       = 0;
    reference.stray_dirty_percent = 0;
    u_llc.evict_bank  = 0;
    u_llc.bank_enable = 8'h01;
    u_llc.set_count   = 32;
    u_llc.retry_min   = 1;
    u_llc.retry_max   = 4;
    u_llc.traffic     = 1;

    // The first 256 requests fill the 32 sets; evictions are steady after
    // the first round trip.
    repeat (1200) @(negedge clk);
    read_reg(bank_reg(0, W_EVICTIONS), first_count, response);
    first_cycle = cycle;
    model_first = reference.evictions[0];
    repeat (4000) @(negedge clk);
    read_reg(bank_reg(0, W_EVICTIONS), last_count, response);
    last_cycle = cycle;
    u_llc.traffic = 0;
    $display("FIGURE evictions_per_kcycle %0d", longint'(last_count - first_count) * 1000 / (last_cycle - first_cycle));
    $display("evictions completed in the window as counted by the bench: %0d over %0d cycles",
             reference.evictions[0] - model_first, last_cycle - first_cycle);
    report_mix();

    drain();
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Evictions of one bank with every victim dirty
  // --------------------------------------------------------------------------
  task automatic test_evict_dirty();
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [1:0]  response;
    longint      first_cycle;
    longint      last_cycle;
    longint      model_first;
    longint      lines_first;
    longint      figure;
    u_mesh.snoop_buffers = 64;
    u_mesh.ack_delay     = 80;
    start_up();
    reference.dirty_percent       = 100;
    reference.stray_dirty_percent = 0;
    u_home.ready_percent = 100;
    u_llc.evict_bank  = 0;
    u_llc.bank_enable = 8'h01;
    u_llc.set_count   = 40;
    u_llc.retry_min   = 0;
    u_llc.retry_max   = 0;
    u_llc.traffic     = 1;

    // The first 320 requests fill the 40 sets, so evictions start near
    // cycle 640 and are steady well before the window opens.
    repeat (1200) @(negedge clk);
    read_reg(bank_reg(0, W_EVICTIONS), first_count, response);
    first_cycle = cycle;
    model_first = reference.evictions[0];
    lines_first = u_home.lines;
    repeat (4000) @(negedge clk);
    read_reg(bank_reg(0, W_EVICTIONS), last_count, response);
    last_cycle = cycle;
    u_llc.traffic = 0;
    figure = longint'(last_count - first_count) * 1000 / (last_cycle - first_cycle);
    $display("FIGURE dirty_evictions_per_kcycle %0d", figure);
    $display("evictions completed in the window as counted by the bench: %0d over %0d cycles, %0d lines written back",
             reference.evictions[0] - model_first, last_cycle - first_cycle, u_home.lines - lines_first);
    report_mix();

    drain();
    check_credits_at_rest();
    check_all_registers();

    // Goal checked last, so a slow bank is still drained and its registers
    // read before the run fails.
    if (figure < 400) begin
      reference.fail($sformatf("bank 0 completed %0d dirty evictions per 1,000 cycles, below the goal of 400",
                               figure));
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic of every opcode with random timing
  // --------------------------------------------------------------------------
  task automatic test_random();
    logic [31:0] data;
    logic [1:0]  response;
    logic [2:0]  enable;
    u_mesh.snoop_buffers    = $urandom_range(8, 2);
    u_mesh.credit_delay_max = $urandom_range(30, 2);
    start_up();
    reference.dirty_percent   = 50;
    u_llc.set_count           = $urandom_range(24, 6);
    u_llc.tag_count           = $urandom_range(14, 9);
    u_llc.core_count          = $urandom_range(32, 4);
    u_llc.malformed_percent   = 2;
    u_llc.flip_percent        = 3;
    u_llc.traffic             = 1;
    u_axi.ready_delay_max     = 2;
    u_axi.data_delay_max      = 2;
    $display("random: %0d sets, %0d tags, %0d cores, %0d snoop buffers", u_llc.set_count, u_llc.tag_count,
             u_llc.core_count, u_mesh.snoop_buffers);

    for (int phase = 0; phase < 12; phase++) begin
      u_llc.send_percent   = $urandom_range(100, 40);
      u_mesh.flit_percent  = $urandom_range(100, 50);
      u_home.ready_percent = $urandom_range(100, 20);
      enable = 3'($urandom);
      write_reg(REG_IRQ_ENABLE, {29'd0, enable});
      reference.irq_enable = enable;
      check_reg(REG_IRQ_ENABLE);
      check_reg(REG_ID);
      repeat (1000) @(negedge clk);
    end
    u_llc.traffic = 0;
    report_mix();

    drain();
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Directed hazards on one set or line
  // --------------------------------------------------------------------------
  task automatic fill(int bank, int set, int first_tag, int count, int core, logic [3:0] op);
    sf_ref_request request;
    for (int i = 0; i < count; i++) begin
      request = send(op, core, line(bank, set, first_tag + i));
    end
    if (request != null) begin
      wait_done(request);
    end
  endtask

  task automatic check_pet_full();
    sf_ref_request request;
    logic [31:0]   status;
    logic [1:0]    response;
    longint        snoops;
    u_mesh.ack_delay = 800;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        fill(b, 40 + s, 1, 8, 24, OP_RD_UNIQUE);
      end
    end
    snoops = u_mesh.stat_snoops;
    for (int i = 0; i < PET_ENTRIES + 12; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request = send(OP_RD_UNIQUE, 25, line(b, 40 + i % 8, 20 + i));
      end
    end
    while (u_mesh.stat_snoops < snoops + NUM_BANKS * PET_ENTRIES) begin
      @(negedge clk);
      if (u_mesh.stat_snoops == snoops && cycle > 200000) break;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_reg(bank_reg(b, W_STATUS), status, response);
      if (response !== OKAY || status[5:0] != 6'(PET_ENTRIES)) begin
        reference.fail($sformatf("cycle %0d: bank %0d shows %0d entries in use (%b), expected a full table of %0d",
                                 cycle, b, status[5:0], response, PET_ENTRIES));
      end
    end
    $display("cycle %0d: every pending-eviction table full, %0d eviction conflicts on a full table so far", cycle,
             reference.stat_full_conflicts);

    // Lookups of the newest victims keep probing the high entries' match
    u_llc.retry_min = 20;
    u_llc.retry_max = 40;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < reference.bank_victims[b].size(); i++) begin
        if (reference.bank_victims[b][i].entry >= PET_ENTRIES - 8) begin
          request = send(OP_LOOKUP, 26, reference.bank_victims[b][i].la);
        end
      end
    end
    u_mesh.ack_delay = 80;
    drain(8000);
    u_llc.retry_min = 4;
    u_llc.retry_max = 20;
  endtask

  task automatic test_conflicts();
    sf_ref_request request;
    sf_ref_request evict;
    sf_ref_request again;
    sf_ref_victim  victim;
    start_up();
    reference.dirty_percent = 0;

    // Same set back to back
    for (int i = 0; i < 6; i++) begin
      request = send(OP_RD_SHARED, i, line(1, 5, 1 + i));
    end
    request = send(OP_LOOKUP, 9, line(1, 5, 1));
    request = send(OP_RD_UNIQUE, 7, line(1, 5, 2));
    request = send(OP_EVICT, 0, line(1, 5, 1));
    drain();

    // A pending victim conflicts until its dirty writeback is accepted
    fill(2, 7, 1, 8, 3, OP_RD_UNIQUE);
    u_mesh.force_dirty = 1;
    u_home.hold        = 1'b1;
    evict = send(OP_RD_UNIQUE, 4, line(2, 7, 9));
    expect_response(evict, 1'b0, 0, 32'd0, 1'b0);
    victim = reference.victim_of_line[line(2, 7, 1)];
    again  = send(OP_RD_SHARED, 5, line(2, 7, 1));
    repeat (300) @(negedge clk);
    if (again.done || victim.remaining != 0 || victim.dirty_core != 3) begin
      reference.fail($sformatf("cycle %0d: dirty victim case not reached (request done %0d, mask %h, dirty core %0d)",
                               cycle, again.done, victim.remaining, victim.dirty_core));
    end
    u_home.hold = 1'b0;
    wait_done(again);
    if (!again.conflicted || again.answered <= victim.wb_done_at) begin
      reference.fail($sformatf("cycle %0d: request for a dirty victim served at %0d, writeback accepted at %0d",
                               cycle, again.answered, victim.wb_done_at));
    end
    drain();

    // An EVICT meets a pending victim of its own line
    fill(3, 9, 1, 8, 6, OP_RD_UNIQUE);
    evict = send(OP_RD_UNIQUE, 7, line(3, 9, 9));
    wait_done(evict);
    request = send(OP_EVICT, 6, line(3, 9, 1));
    expect_response(request, 1'b0, 0, 32'd0, 1'b0);
    drain();
    request = send(OP_RD_SHARED, 6, line(3, 9, 1));
    request = send(OP_EVICT, 6, line(3, 9, 1));
    request = send(OP_RD_SHARED, 6, line(3, 9, 1));
    request = send(OP_LOOKUP, 8, line(3, 9, 1));
    drain();

    // Round robin over a set of private lines
    for (int i = 0; i < 8; i++) begin
      request = send(OP_RD_UNIQUE, 1 + i, line(4, 11, 1 + i));
    end
    wait_done(request);
    for (int i = 0; i < 12; i++) begin
      request = send(OP_RD_UNIQUE, 10 + i, line(4, 11, 9 + i));
      expect_response(request, 1'b0, i % 8, 32'd0, 1'b0);
    end
    drain();

    // Acknowledgments every cycle into one bank while it allocates. The
    // pointer is shared by the bank's sets, so the shared line of set 20+i
    // is placed in way i, where the i-th eviction lands.
    for (int i = 0; i < 8; i++) begin
      fill(5, 20 + i, 100, i, 20, OP_RD_UNIQUE);
      fill(5, 20 + i, 1, 1, 0, OP_RD_SHARED);
      for (int c = 1; c < 16; c++) begin
        request = send(OP_RD_SHARED, c, line(5, 20 + i, 1));
      end
      if (i < 7) begin
        fill(5, 20 + i, 200, 7 - i, 20, OP_RD_UNIQUE);
      end
    end
    for (int s = 30; s < 38; s++) begin
      fill(5, s, 1, 8, 21, OP_RD_UNIQUE);
    end
    drain();
    for (int i = 0; i < 8; i++) begin
      request = send(OP_RD_UNIQUE, 22, line(5, 20 + i, 300));
    end
    wait_done(request);
    repeat (70) @(negedge clk);
    for (int i = 0; i < 24; i++) begin
      request = send(OP_RD_UNIQUE, 23, line(5, 30 + i % 8, 400 + i));
    end
    drain();

    // A core's EVICT and another core's read of the same line
    request = send(OP_RD_UNIQUE, 2, line(6, 13, 1));
    wait_done(request);
    request = send(OP_EVICT, 2, line(6, 13, 1));
    request = send(OP_RD_SHARED, 9, line(6, 13, 1));
    request = send(OP_RD_SHARED, 2, line(6, 13, 1));
    request = send(OP_RD_UNIQUE, 9, line(6, 13, 1));
    drain();

    // Protocol model cases
    reference.stray_dirty_percent = 0;
    case_evict_refetch();
    case_dirty_shared_victim();
    case_ack_before_fill();
    case_ack_back_to_back();
    case_late_match_alloc_buffer();
    case_slot_rule();

    // Acknowledgments early, late and doubled
    case_ack_before_snoop(3, 150);
    case_ack_before_snoop(0, 152);
    case_dirty_entries(4);
    case_dirty_entries(7);

    // Dirty acknowledgments in every entry of bank 0
    case_table_writebacks();
    reference.stray_dirty_percent = 5;

    // Every bank's pending-eviction table full while acknowledgments are late
    check_pet_full();

    report_mix();
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Protocol model cases
  // --------------------------------------------------------------------------
  localparam longint HOLD = 64'd1_000_000;

  // Fill an empty set in allocation order. The line in way "victim_way" is
  // read by every core of "cores"; way "spare_way" holds a line of core 21
  // that can be evicted to open the way again. Other ways hold lines of core 20.
  task automatic build_set(int bank, int set, int victim_way, int victim_tag, int cores [$], int spare_way = -1);
    sf_ref_request request;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (w == victim_way) begin
        foreach (cores[i]) begin
          request = send(OP_RD_SHARED, cores[i], line(bank, set, victim_tag));
        end
      end else begin
        request = send(OP_RD_UNIQUE, w == spare_way ? 21 : 20, line(bank, set, 600 + w));
      end
    end
    wait_done(request);
  endtask

  task automatic open_way(int bank, int set, int way);
    sf_ref_request request;
    request = send(OP_EVICT, 21, line(bank, set, 600 + way));
    wait_done(request);
  endtask

  task automatic wait_snooped(sf_ref_victim victim, int limit = 400);
    longint start;
    start = cycle;
    while (victim.snooped < 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        reference.fail($sformatf("cycle %0d: no snoop for %h after %0d cycles", cycle, victim.la, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_freed(sf_ref_victim victim, int limit = 2000);
    longint start;
    start = cycle;
    while (victim.done_at < 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        reference.fail($sformatf("cycle %0d: victim %h not freed after %0d cycles", cycle, victim.la, limit));
        finish_run();
      end
    end
    repeat (FREE_WINDOW + 2) @(negedge clk);
  endtask

  task automatic case_evict_refetch();
    int            bank;
    int            set;
    int            way;
    sf_ref_request request;
    sf_ref_request evict;
    sf_ref_victim  victim;
    bank = 6;
    set  = 140;
    way  = reference.pointer[bank];

    // A {C1} at the pointer, B {C0} in the next way
    build_set(bank, set, way, 1, {1}, (way + 1) % NUM_WAYS);
    open_way(bank, set, (way + 1) % NUM_WAYS);
    request = send(OP_RD_SHARED, 0, line(bank, set, 2));
    expect_response(request, 1'b0, (way + 1) % NUM_WAYS, 32'd0, 1'b0);

    // C evicts A; the EVICT of A meets the pending entry
    u_mesh.ack_delay = HOLD;
    request = send(OP_RD_SHARED, 1, line(bank, set, 3));
    expect_response(request, 1'b0, way, 32'd0, 1'b0);
    victim = reference.victim_of_line[line(bank, set, 1)];
    wait_snooped(victim);
    u_mesh.ack_delay = 80;
    evict = send(OP_EVICT, 1, line(bank, set, 1));
    evict.retry = 1'b0;
    expect_response(evict, 1'b0, 0, 32'd0, 1'b0);

    // Clean acknowledgment, then A again evicts B
    u_mesh.retime(victim, cycle + 1);
    wait_freed(victim);
    request = send(OP_RD_SHARED, 1, line(bank, set, 1));
    expect_response(request, 1'b0, (way + 1) % NUM_WAYS, 32'd0, 1'b0);
    drain();
    request = send(OP_LOOKUP, 5, line(bank, set, 1));
    expect_response(request, 1'b1, (way + 1) % NUM_WAYS, 32'd1 << 1, 1'b0);
  endtask

  task automatic case_dirty_shared_victim();
    int            bank;
    int            set;
    int            way;
    sf_ref_request request;
    sf_ref_victim  victim;
    longint        start;
    bank = 6;
    set  = 141;
    way  = reference.pointer[bank];

    // A written by C1 (core 3), then read by C0 (core 9) before the downgrade
    build_set(bank, set, way, 1, {3}, (way + 4) % NUM_WAYS);
    request = send(OP_RD_SHARED, 9, line(bank, set, 1));
    expect_response(request, 1'b1, way, 32'd1 << 3, 1'b0);
    open_way(bank, set, (way + 4) % NUM_WAYS);
    request = send(OP_RD_SHARED, 3, line(bank, set, 2));
    expect_response(request, 1'b0, (way + 4) % NUM_WAYS, 32'd0, 1'b0);

    // C evicts the S entry; C1 still holds the line modified
    reference.holding[3][line(bank, set, 1)] = 3;
    u_home.hold_after_beat0 = 1'b1;
    request = send(OP_RD_SHARED, 3, line(bank, set, 3));
    expect_response(request, 1'b0, way, 32'd0, 1'b0);
    victim = reference.victim_of_line[line(bank, set, 1)];
    start = cycle;
    while (!(victim.remaining == 0 && u_home.half_sent) && cycle - start < 600) @(negedge clk);
    if (victim.mask != ((32'd1 << 3) | (32'd1 << 9)) || victim.dirty_core != 3 || !u_home.half_sent) begin
      reference.fail($sformatf("cycle %0d: dirty S victim not reached (mask %h, dirty core %0d, beat 0 sent %0d)",
                               cycle, victim.mask, victim.dirty_core, u_home.half_sent));
    end

    // Conflict until the second beat is accepted, none after
    repeat (10) @(negedge clk);
    request = send(OP_LOOKUP, 12, line(bank, set, 1));
    request.retry = 1'b0;
    expect_response(request, 1'b0, 0, 32'd0, 1'b1);
    u_home.hold_after_beat0 = 1'b0;
    wait_freed(victim);
    request = send(OP_LOOKUP, 12, line(bank, set, 1));
    request.retry = 1'b0;
    expect_response(request, 1'b0, 0, 32'd0, 1'b0);
    drain();
  endtask

  task automatic case_ack_before_fill();
    int            bank;
    int            set;
    int            way;
    sf_ref_request request;
    sf_ref_victim  victim;
    bank = 6;
    set  = 142;
    way  = reference.pointer[bank];

    build_set(bank, set, way, 1, {1}, (way + 2) % NUM_WAYS);
    open_way(bank, set, (way + 2) % NUM_WAYS);
    request = send(OP_RD_SHARED, 0, line(bank, set, 2));
    expect_response(request, 1'b0, (way + 2) % NUM_WAYS, 32'd0, 1'b0);
    drain();
    check_reg(bank_reg(bank, W_EVICTIONS));

    // C1 answers at once, as if its fill had not arrived
    u_mesh.ack_delay = 1;
    request = send(OP_RD_SHARED, 0, line(bank, set, 3));
    expect_response(request, 1'b0, way, 32'd0, 1'b0);
    victim = reference.victim_of_line[line(bank, set, 1)];
    wait_freed(victim);
    u_mesh.ack_delay = 80;
    drain();
    check_reg(bank_reg(bank, W_EVICTIONS));
    check_reg(bank_reg(bank, W_STATUS));

    // A misses and allocates for either core
    request = send(OP_RD_SHARED, 1, line(bank, set, 1));
    expect_response(request, 1'b0, (way + 1) % NUM_WAYS, 32'd0, 1'b0);
    request = send(OP_RD_SHARED, 0, line(bank, set, 1));
    expect_response(request, 1'b1, (way + 1) % NUM_WAYS, 32'd1 << 1, 1'b0);
    drain();
  endtask

  task automatic case_ack_back_to_back();
    int            bank;
    int            set;
    int            way;
    sf_ref_request request;
    sf_ref_victim  victim;
    bank = 7;
    set  = 150;
    way  = reference.pointer[bank];

    build_set(bank, set, way, 1, {0, 1});
    drain();
    u_mesh.ack_delay = 1;
    request = send(OP_RD_SHARED, 0, line(bank, set, 2));
    expect_response(request, 1'b0, way, 32'd0, 1'b0);
    victim = reference.victim_of_line[line(bank, set, 1)];
    wait_freed(victim);
    u_mesh.ack_delay = 80;
    drain();
    check_reg(bank_reg(bank, W_EVICTIONS));
    check_reg(bank_reg(bank, W_STATUS));
    request = send(OP_RD_SHARED, 0, line(bank, set, 1));
    expect_response(request, 1'b0, (way + 1) % NUM_WAYS, 32'd0, 1'b0);
    drain();
  endtask

  // The acknowledgments of the models' cases cannot reach the block before
  // the snoop they answer, so an older entry X with two cores in its mask
  // supplies the back-to-back acknowledgment writes. Their arrival is swept
  // over the window in which they can delay the allocation buffer.
  task automatic case_late_match_alloc_buffer();
    int            bank;
    int            way;
    int            base;
    int            buffer_conflicts;
    string         outcomes;
    sf_ref_request first;
    sf_ref_request second;
    sf_ref_request third;
    sf_ref_request fourth;
    sf_ref_request request;
    sf_ref_victim  source;
    bank = 7;
    buffer_conflicts = 0;
    outcomes = "";
    for (int offset = 1; offset <= 16; offset++) begin
      base = 160 + 3 * (offset - 1);

      // X {C2, C3} evicted, its acknowledgments held
      way = reference.pointer[bank];
      build_set(bank, base, way, 1, {2, 3});
      u_mesh.ack_delay = HOLD;
      request = send(OP_RD_UNIQUE, 22, line(bank, base, 2));
      expect_response(request, 1'b0, way, 32'd0, 1'b0);
      source = reference.victim_of_line[line(bank, base, 1)];
      wait_snooped(source);
      u_mesh.ack_delay = 40;

      // Set 0 holds A {C0, C1} at the pointer, set 1 holds D {C0} after it
      way = reference.pointer[bank];
      build_set(bank, base + 1, way, 1, {0, 1});
      build_set(bank, base + 2, (way + 1) % NUM_WAYS, 1, {0});
      repeat (20) @(negedge clk);

      // Cycles 0, 2, 4 and 6: B evicts A, E evicts D, C needs a victim, D again
      first  = send(OP_RD_SHARED, 1, line(bank, base + 1, 2));
      second = send(OP_RD_SHARED, 1, line(bank, base + 2, 2));
      third  = send(OP_RD_SHARED, 0, line(bank, base + 1, 3));
      fourth = send(OP_RD_SHARED, 0, line(bank, base + 2, 1));
      fourth.retry = 1'b0;
      while (first.tries == 0) @(negedge clk);
      u_mesh.retime(source, first.sent + offset);
      wait_done(fourth);
      wait_done(third);
      wait_done(second);
      if (first.tries == 1 && second.tries == 1 && !fourth.conflicted) begin
        reference.fail($sformatf("cycle %0d: request for D issued after the eviction of D answered %h without conflict (offset %0d, responses %h %h %h)",
                                 cycle, fourth.response, offset, first.response, second.response, third.response));
      end
      if (first.tries == 1 && second.tries == 1
          && (second.answered != first.answered + 2 || fourth.answered != first.answered + 6)) begin
        reference.fail($sformatf("cycle %0d: requests of cycles 0, 2 and 6 answered at %0d, %0d and %0d",
                                 cycle, first.answered, second.answered, fourth.answered));
      end
      if (third.tries > 1) begin
        buffer_conflicts++;
      end
      outcomes = {outcomes, third.tries > 1 ? "C" : "-"};
      drain();
    end
    $display("allocation buffer case, acknowledgments of X 1 to 16 cycles after cycle 0 (C conflict): %s", outcomes);
    if (buffer_conflicts == 0) begin
      reference.fail("allocation buffer case not reached: the request of cycle 4 never met an occupied buffer");
    end
    check_reg(bank_reg(bank, W_EVICTIONS));
    check_reg(bank_reg(bank, W_STATUS));
  endtask

  task automatic case_slot_rule();
    int            bank;
    sf_ref_request first;
    sf_ref_request second;
    sf_ref_request third;
    sf_ref_request fourth;
    bank = 7;
    drain();
    first  = send(OP_RD_SHARED, 0, line(bank, 210, 1));
    second = send(OP_RD_SHARED, 1, line(bank, 211, 1));
    third  = send(OP_RD_SHARED, 1, line(bank, 210, 1));
    fourth = send(OP_RD_SHARED, 2, line(bank, 210, 1));
    wait_done(fourth);
    if (second.sent != first.sent + 1 || third.sent != first.sent + 2 || fourth.sent != first.sent + 3) begin
      reference.fail($sformatf("cycle %0d: slot rule requests not offered back to back (%0d %0d %0d %0d)", cycle,
                               first.sent, second.sent, third.sent, fourth.sent));
    end
    if (second.answered != first.answered + 2 || third.answered != first.answered + 4
        || fourth.answered != third.answered + 4) begin
      reference.fail($sformatf("cycle %0d: slot rule responses at %0d, %0d, %0d and %0d, expected spacing 2, 2 and 4",
                               cycle, first.answered, second.answered, third.answered, fourth.answered));
    end
    expect_response(third, 1'b1, 0, 32'd1 << 0, 1'b0);
    expect_response(fourth, 1'b1, 0, (32'd1 << 0) | (32'd1 << 1), 1'b0);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Acknowledgments for an entry whose snoop has not left
  // --------------------------------------------------------------------------
  task automatic case_ack_before_snoop(int bank, int spend_set);
    int            way;
    int            spent;
    sf_ref_request request;
    sf_ref_victim  sent [$];
    sf_ref_victim  waiting [$];
    logic [31:0]   status;
    logic [1:0]    response;
    drain();

    // Four victims {core 7} whose snoops have left, acknowledgments held
    u_mesh.ack_delay = HOLD;
    for (int i = 0; i < 4; i++) begin
      way = reference.pointer[bank];
      build_set(bank, 160 + i, way, 1, {7});
      request = send(OP_RD_UNIQUE, 6, line(bank, 160 + i, 2));
      expect_response(request, 1'b0, way, 32'd0, 1'b0);
      sent.push_back(reference.victim_of_line[line(bank, 160 + i, 1)]);
    end
    foreach (sent[i]) begin
      wait_snooped(sent[i]);
      u_mesh.retime(sent[i], -1);
    end
    u_mesh.ack_delay = 80;

    u_mesh.hold_snoop_credits = 1'b1;
    repeat (10) @(negedge clk);

    // Spend every snoop credit on evictions of bank 2
    fill(2, spend_set, 1, 8, 4, OP_RD_UNIQUE);
    repeat (20) @(negedge clk);
    spent = u_mesh.outstanding_snoop_credits();
    for (int i = 0; i < spent; i++) begin
      request = send(OP_RD_UNIQUE, 5, line(2, spend_set, 20 + i));
    end
    wait_done(request);
    repeat (40) @(negedge clk);

    // Four victims {core 4} evicted with no credit: three fill the skid
    // queue and the fourth stays in the allocation buffer
    for (int i = 0; i < 4; i++) begin
      way = reference.pointer[bank];
      build_set(bank, 151 + i, way, 1, {4});
      request = send(OP_RD_UNIQUE, 6, line(bank, 151 + i, 2));
      expect_response(request, 1'b0, way, 32'd0, 1'b0);
      waiting.push_back(reference.victim_of_line[line(bank, 151 + i, 1)]);
    end
    repeat (30) @(negedge clk);
    foreach (waiting[i]) begin
      if (waiting[i].snooped >= 0 || u_mesh.outstanding_snoop_credits() != 0) begin
        reference.fail($sformatf("cycle %0d: snoop of %h left with %0d credits outstanding", cycle, waiting[i].la,
                                 u_mesh.outstanding_snoop_credits()));
      end
    end

    // Core 4 to every entry: each is free, unsent or without core 4
    for (int e = 0; e < PET_ENTRIES; e++) begin
      u_mesh.add_stray(bank, e, 4, 2);
    end
    while (!u_mesh.idle() || u_mesh.early_data.size() > 0) @(negedge clk);
    repeat (20) @(negedge clk);
    check_reg(bank_reg(bank, W_PROTOCOL));
    check_reg(bank_reg(bank, W_EVICTIONS));
    read_reg(bank_reg(bank, W_STATUS), status, response);
    if (response !== OKAY || int'(status[5:0]) != sent.size() + waiting.size()) begin
      reference.fail($sformatf("cycle %0d: bank %0d shows %0d entries in use (%b), expected %0d", cycle, bank,
                               status[5:0], response, sent.size() + waiting.size()));
    end

    u_mesh.hold_snoop_credits = 1'b0;
    u_mesh.release_held_credits();
    foreach (sent[i]) begin
      u_mesh.add_flit(cycle + 2 + 3 * i, sent[i].dirty_core == 7 ? 1 : 0, bank, sent[i].entry, 7,
                      sent[i].dirty_core == 7, 1'b0, sent[i]);
    end
    foreach (waiting[i]) begin
      wait_snooped(waiting[i]);
    end
    foreach (sent[i]) begin
      wait_freed(sent[i]);
    end
    foreach (waiting[i]) begin
      wait_freed(waiting[i]);
    end
    drain();
    check_reg(bank_reg(bank, W_PROTOCOL));
    check_reg(bank_reg(bank, W_STATUS));
  endtask

  // --------------------------------------------------------------------------
  // Mesh flits against pending entries of one bank
  // --------------------------------------------------------------------------
  function automatic void set_dirty(sf_ref_victim victim, int core);
    victim.dirty_core = core;
    for (int j = 0; j < 16; j++) begin
      victim.data[32*j +: 32] = $urandom();
    end
  endfunction

  // Second dirty acknowledgments, lone beats 1 after a beat 0 of the same
  // entry, over entries of both halves of every group of sixteen.
  task automatic case_dirty_entries(int bank);
    sf_ref_request request;
    sf_ref_victim  victims [$];
    sf_ref_victim  victim;
    int            way;
    int            low_half;
    int            high_half;
    longint        due;
    int            gap;
    string         entries;
    drain();
    u_mesh.ack_delay = HOLD;
    for (int s = 0; s < 3; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        request = send(OP_RD_SHARED, 13, line(bank, 220 + s, 1 + w));
        request = send(OP_RD_SHARED, 14, line(bank, 220 + s, 1 + w));
      end
    end
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < NUM_WAYS; i++) begin
        request = send(OP_RD_UNIQUE, 15, line(bank, 220 + s, 20 + i));
      end
    end
    wait_done(request);
    repeat (60) @(negedge clk);
    foreach (reference.bank_victims[bank][i]) begin
      if (reference.bank_victims[bank][i].snooped >= 0 && reference.bank_victims[bank][i].done_at < 0) begin
        victims.push_back(reference.bank_victims[bank][i]);
      end
    end
    u_mesh.ack_delay = 80;

    // Core 13 dirty, then a fault from core 14, then core 14 clean
    low_half  = 0;
    high_half = 0;
    entries   = "";
    due       = cycle + 2;
    foreach (victims[i]) begin
      victim = victims[i];
      u_mesh.retime(victim, -1);
      entries = {entries, $sformatf(" %0d", victim.entry)};
      if (victim.entry[3]) high_half++; else low_half++;
      gap = (i % 4) * 3;
      case (i % 3)
        0: begin
          set_dirty(victim, 13);
          u_mesh.add_flit(due, 1, bank, victim.entry, 13, 1'b1, 1'b0, victim);
          u_mesh.add_flit(due + 2 + gap, 3, bank, victim.entry, 14, 1'b1, 1'b0, victim);
          u_mesh.add_flit(due + 40, 0, bank, victim.entry, 14, 1'b0, 1'b0, victim);
        end
        1: begin
          // Lone beat 0 of core 13, then its beat 1 a cycle late
          victim.dirty_core = -1;
          u_mesh.add_flit(due, 5, bank, victim.entry, 13, 1'b1, 1'b0, null);
          u_mesh.add_flit(due + 2 + gap, 4, bank, victim.entry, 13, 1'b1, 1'b1, null);
          u_mesh.add_flit(due + 40, 0, bank, victim.entry, 13, 1'b0, 1'b0, victim);
          u_mesh.add_flit(due + 40, 0, bank, victim.entry, 14, 1'b0, 1'b0, victim);
        end
        default: begin
          // Beat 1 of core 14 after the pair of core 13, with no beat 0 of its own
          set_dirty(victim, 13);
          u_mesh.add_flit(due, 1, bank, victim.entry, 13, 1'b1, 1'b0, victim);
          u_mesh.add_flit(due + 2 + gap, 4, bank, victim.entry, 14, 1'b1, 1'b1, null);
          u_mesh.add_flit(due + 40, 0, bank, victim.entry, 14, 1'b0, 1'b0, victim);
        end
      endcase
      due += 5 + gap;
    end
    $display("bank %0d: faults on entries%s", bank, entries);
    if (low_half == 0 || high_half == 0) begin
      reference.fail($sformatf("cycle %0d: bank %0d entries of one half only (%0d with bit 3 low, %0d high)", cycle,
                               bank, low_half, high_half));
    end
    drain();
    check_reg(bank_reg(bank, W_PROTOCOL));
    check_reg(bank_reg(bank, W_EVICTIONS));
    check_reg(bank_reg(bank, W_STATUS));

    // The same with the home agent holding every writeback
    victims.delete();
    u_mesh.ack_delay = HOLD;
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < NUM_WAYS; i++) begin
        request = send(OP_RD_UNIQUE, 16 + s, line(bank, 220 + s, 40 + i));
      end
    end
    wait_done(request);
    repeat (60) @(negedge clk);
    foreach (reference.bank_victims[bank][i]) begin
      if (reference.bank_victims[bank][i].snooped >= 0 && reference.bank_victims[bank][i].done_at < 0) begin
        victims.push_back(reference.bank_victims[bank][i]);
      end
    end
    u_mesh.ack_delay = 80;
    u_home.hold = 1'b1;
    due = cycle + 2;
    foreach (victims[i]) begin
      victim = victims[i];
      u_mesh.retime(victim, -1);
      set_dirty(victim, 15);
      u_mesh.add_flit(due, 1, bank, victim.entry, 15, 1'b1, 1'b0, victim);
      u_mesh.add_flit(due + 6, 3, bank, victim.entry, 15, 1'b1, 1'b0, victim);
      due += 10;
    end
    repeat (200) @(negedge clk);
    check_reg(bank_reg(bank, W_PROTOCOL));
    u_home.hold = 1'b0;
    drain();
    check_reg(bank_reg(bank, W_EVICTIONS));
    check_reg(bank_reg(bank, W_STATUS));
  endtask

  // --------------------------------------------------------------------------
  // Every entry of bank 0 dirty, its writeback held by the home agent
  // --------------------------------------------------------------------------
  task automatic case_table_writebacks();
    sf_ref_request request;
    sf_ref_request lookups [$];
    sf_ref_victim  victims [$];
    sf_ref_victim  group   [$];
    sf_ref_victim  victim;
    logic [47:0]   seen_entries;
    longint        due;
    longint        start;
    int            fresh;
    int            owner;
    drain();

    // 48 victims of core 24, their acknowledgments held
    u_mesh.ack_delay = HOLD;
    for (int s = 0; s < 6; s++) begin
      fill(0, 240 + s, 1, 8, 24, OP_RD_UNIQUE);
    end
    for (int i = 0; i < PET_ENTRIES; i++) begin
      request = send(OP_RD_UNIQUE, 25, line(0, 240 + i % 6, 20 + i));
    end
    wait_done(request);
    start = cycle;
    do begin
      @(negedge clk);
      victims.delete();
      foreach (reference.bank_victims[0][i]) begin
        if (reference.bank_victims[0][i].snooped >= 0 && reference.bank_victims[0][i].done_at < 0) begin
          victims.push_back(reference.bank_victims[0][i]);
        end
      end
    end while (victims.size() < PET_ENTRIES && cycle - start < 1000);
    seen_entries = '0;
    foreach (victims[i]) begin
      seen_entries[victims[i].entry] = 1'b1;
    end
    if (seen_entries != '1) begin
      reference.fail($sformatf("cycle %0d: bank 0 holds %0d snooped victims over entries %h, expected all %0d",
                               cycle, victims.size(), seen_entries, PET_ENTRIES));
    end
    u_mesh.ack_delay = 80;

    // Sixteen entries a round; later rounds arm new evictions meanwhile
    fresh = 0;
    for (int round = 0; round < 3; round++) begin
      group.delete();
      foreach (victims[i]) begin
        if (victims[i].entry / 16 == round) group.push_back(victims[i]);
      end
      u_home.hold = 1'b1;
      due = cycle + 2;
      foreach (group[i]) begin
        victim = group[i];
        owner  = 0;
        while (!victim.mask[owner]) owner++;
        u_mesh.retime(victim, -1);
        set_dirty(victim, owner);
        u_mesh.add_flit(due, 1, 0, victim.entry, owner, 1'b1, 1'b0, victim);
        due += 3 + i % 3;
      end

      // Faults while the lines wait: a stray clean flit and a second dirty pair
      u_mesh.add_flit(due + 4, 2, 0, 63, 1, 1'b0, 1'b0, null);
      u_mesh.add_flit(due + 9, 3, 0, group[0].entry, owner, 1'b1, 1'b0, null);
      start = cycle;
      while (!u_mesh.idle() && cycle - start < 600) @(negedge clk);
      repeat (10) @(negedge clk);

      if (round > 0) begin
        for (int i = 0; i < 8; i++) begin
          request = send(OP_RD_UNIQUE, 26, line(0, 240 + i % 6, 100 + fresh));
          fresh++;
        end
      end
      lookups.delete();
      foreach (group[i]) begin
        request = send(OP_LOOKUP, 27, group[i].la);
        request.retry = 1'b0;
        lookups.push_back(request);
      end
      foreach (lookups[i]) begin
        wait_done(lookups[i]);
        if (!lookups[i].conflicted) begin
          reference.fail($sformatf("cycle %0d: lookup of %h, entry %0d, answered %h while its writeback is held",
                                   cycle, group[i].la, group[i].entry, lookups[i].response));
        end
      end
      repeat (100) @(negedge clk);
      u_home.hold = 1'b0;
      foreach (group[i]) begin
        wait_freed(group[i]);
      end
    end
    drain();
    check_reg(bank_reg(0, W_PROTOCOL));
    check_reg(bank_reg(0, W_EVICTIONS));
    check_reg(bank_reg(0, W_STATUS));
  endtask

  // --------------------------------------------------------------------------
  // IRQ_STATUS clear against a protocol error, swept over the write
  // --------------------------------------------------------------------------
  task automatic case_irq_clear_race();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    string       outcomes;
    bit          seen_set;
    bit          bad_order;
    outcomes  = "";
    seen_set  = 1'b0;
    bad_order = 1'b0;
    u_axi.ready_delay_max = 0;
    u_axi.data_delay_max  = 0;
    for (int offset = -12; offset <= 40; offset++) begin
      write_irq_status(3'b100);
      repeat (10) @(negedge clk);
      u_axi.drive_tick();
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(negedge clk);
          u_axi.write(REG_IRQ_STATUS, 32'h4, 4'hF, response, completed);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(negedge clk);
          u_mesh.add_stray(6, 50, 4, 2);
        end
      join
      while (!u_mesh.idle()) @(negedge clk);
      repeat (10) @(negedge clk);
      read_reg(REG_IRQ_STATUS, data, response);
      if (!completed || response !== OKAY) begin
        reference.fail($sformatf("cycle %0d: IRQ_STATUS write or read failed (%b)", cycle, response));
      end
      if (seen_set && !data[2]) begin
        bad_order = 1'b1;
      end
      seen_set = seen_set | data[2];
      reference.irq_status[2] = data[2];
      outcomes = {outcomes, data[2] ? "1" : "0"};
    end
    $display("IRQ_STATUS[2] after a clear with the error -12 to 40 cycles after it: %s", outcomes);
    if (bad_order || outcomes[0] != "0" || outcomes[outcomes.len() - 1] != "1") begin
      reference.fail($sformatf("cycle %0d: IRQ_STATUS[2] after clear and error: %s, expected zeros then ones", cycle,
                               outcomes));
    end
    check_reg(bank_reg(6, W_PROTOCOL));
    write_irq_status(3'b100);
    check_reg(REG_IRQ_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // INJECT written around the directory write that uses it
  // --------------------------------------------------------------------------
  task automatic case_inject_race();
    sf_ref_request request;
    logic [31:0]   data;
    logic [31:0]   log_word;
    logic [1:0]    response;
    bit            completed;
    string         outcomes;
    int            early;
    int            late;
    int            set;
    outcomes = "";
    early    = 0;
    late     = 0;
    u_axi.ready_delay_max = 0;
    u_axi.data_delay_max  = 0;
    for (int offset = -20; offset <= 12; offset++) begin
      set = 180 + offset + 20;
      write_inject(0, FIELD_PRESENCE);
      u_axi.drive_tick();
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(negedge clk);
          u_axi.write(bank_reg(0, W_INJECT), {30'd0, FIELD_STATE}, 4'hF, response, completed);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(negedge clk);
          request = send(OP_RD_UNIQUE, 9, line(0, set, 1));
          wait_done(request);
        end
      join
      repeat (10) @(negedge clk);

      // Which value the entry took, and what INJECT holds
      read_reg(bank_reg(0, W_INJECT), data, response);
      write_inject(0, 2'd0);
      reference.dir_fault[0][set][0] = data[1:0] == FIELD_STATE ? FIELD_PRESENCE : FIELD_STATE;
      request = send(OP_LOOKUP, 10, line(0, set, 1));
      request.retry = 1'b0;
      wait_done(request);
      drain();
      read_reg(bank_reg(0, W_ERROR_LOG), log_word, response);
      if (data[1:0] == 2'd0 && log_word[12:11] == FIELD_STATE && log_word[7:0] == 8'(set)) begin
        early++;
        outcomes = {outcomes, "W"};
      end else if (data[1:0] == FIELD_STATE && log_word[12:11] == FIELD_PRESENCE && log_word[7:0] == 8'(set)) begin
        late++;
        outcomes = {outcomes, "K"};
      end else begin
        outcomes = {outcomes, "x"};
        reference.fail($sformatf("cycle %0d: INJECT reads %0d and ERROR_LOG %h after a write at offset %0d", cycle,
                                 data[1:0], log_word, offset));
      end
      check_reg(bank_reg(0, W_ERROR_LOG));
    end
    $display("INJECT write -20 to 12 cycles against its use (W entry took the write, K write kept): %s", outcomes);
    if (early == 0 || late == 0) begin
      reference.fail("INJECT race not reached: the sweep shows one outcome only");
    end
    check_reg(bank_reg(0, W_PARITY));
    check_reg(bank_reg(0, W_INJECT));
  endtask

  // --------------------------------------------------------------------------
  // Snoop credit counter filled to 255
  // --------------------------------------------------------------------------
  task automatic case_snoop_credit_cap();
    sf_ref_request request;
    longint        start;
    int            unsent;
    u_mesh.snoop_buffers      = 255;
    u_mesh.hold_snoop_credits = 1'b1;
    core_reset(16);
    wait_ready();
    while (u_mesh.credit_due.size() > 0 && u_mesh.credit_due[0] != 64'h7FFF_FFFF_FFFF_FFFF) @(negedge clk);
    $display("cycle %0d: %0d snoop credits returned after reset", cycle, u_mesh.snoop_credits_given);

    // 264 evictions, 33 in every bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 5; s++) begin
        fill(b, 230 + s, 1, 8, 30, OP_RD_UNIQUE);
      end
    end
    for (int i = 0; i < 33; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request = send(OP_RD_UNIQUE, 31, line(b, 230 + i % 5, 20 + i));
      end
    end
    wait_done(request);
    start = cycle;
    while (u_mesh.snoops_taken < 255 && cycle - start < 3000) @(negedge clk);
    repeat (200) @(negedge clk);
    unsent = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (reference.bank_victims[b][i]) begin
        if (reference.bank_victims[b][i].snooped < 0) unsent++;
      end
    end
    $display("cycle %0d: %0d snoops sent on %0d credits, %0d waiting", cycle, u_mesh.snoops_taken,
             u_mesh.snoop_credits_given, unsent);
    if (u_mesh.snoops_taken != 255 || unsent == 0) begin
      reference.fail($sformatf("cycle %0d: %0d snoops sent on %0d credits with %0d waiting, expected 255",
                               cycle, u_mesh.snoops_taken, u_mesh.snoop_credits_given, unsent));
    end

    // The held credits release the rest
    u_mesh.snoop_buffers      = 8;
    u_mesh.hold_snoop_credits = 1'b0;
    u_mesh.release_held_credits();
    drain(8000);
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Core reset in every cycle around a bank's writeback
  // --------------------------------------------------------------------------
  task automatic case_reset_writeback();
    sf_ref_request request;
    sf_ref_victim  victim;
    longint        dirty_before;
    longint        start;
    string         outcomes;
    outcomes = "";
    for (int offset = 0; offset < 24; offset++) begin
      u_home.ready_percent = offset % 2 ? 100 : 40;
      fill(0, 130, 1, 8, 11, OP_RD_UNIQUE);
      repeat (20) @(negedge clk);
      dirty_before = u_mesh.stat_dirty_acks;
      u_mesh.force_dirty = 1;
      u_mesh.ack_delay   = 4;
      request = send(OP_RD_UNIQUE, 12, line(0, 130, 9));
      start = cycle;
      while (u_mesh.stat_dirty_acks == dirty_before && cycle - start < 400) @(negedge clk);
      repeat (offset) @(negedge clk);
      victim = reference.victim_of_line.exists(line(0, 130, 1)) ? reference.victim_of_line[line(0, 130, 1)] : null;
      outcomes = {outcomes, victim == null ? "-" : $sformatf("%0d", victim.wb_beats)};
      core_reset(16);
      u_mesh.force_dirty = 0;
      u_mesh.ack_delay   = 80;
      wait_ready();
      request = send(OP_LOOKUP, 1, line(0, 130, 1));
      wait_done(request);
      repeat (30) @(negedge clk);
    end
    $display("core reset 0 to 23 cycles after a dirty acknowledgment of bank 0 (writeback beats accepted before it): %s",
             outcomes);
    u_home.ready_percent = 100;
    drain();
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Request, directory and mesh errors
  // --------------------------------------------------------------------------
  task automatic write_inject(int bank, logic [1:0] field);
    write_reg(bank_reg(bank, W_INJECT), {30'd0, field});
    reference.inject[bank]       = field;
    reference.inject_armed[bank] = field != 0;
  endtask

  task automatic write_irq_status(logic [2:0] clear, logic [3:0] strobe = 4'hF);
    write_reg(REG_IRQ_STATUS, {29'd0, clear}, strobe);
    if (strobe[0]) begin
      reference.irq_status = reference.irq_status & ~clear;
    end
  endtask

  // One fault in every bank at once, in way "way" of an empty set
  task automatic parity_round(int set, logic [1:0] field, int way);
    sf_ref_request request;
    sf_ref_request lookups [NUM_BANKS];
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < way; i++) begin
        request = send(OP_RD_UNIQUE, 9, line(b, set, 100 + i));
      end
    end
    drain();
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_inject(b, field);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      request = send(OP_RD_SHARED, 4, line(b, set, 1));
    end
    drain();
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_reg(bank_reg(b, W_INJECT));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      lookups[b] = send(OP_LOOKUP, 5, line(b, set, 1));
      lookups[b].retry = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      wait_done(lookups[b]);
      if (!lookups[b].conflicted) begin
        reference.fail($sformatf("cycle %0d: injected fault %0d in bank %0d set %0d way %0d gave no conflict",
                                 cycle, field, b, set, way));
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      request = send(OP_RD_SHARED, 4, line(b, set, 1));
    end
    drain();
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_reg(bank_reg(b, W_ERROR_LOG));
    end
  endtask

  // Every kind of protocol error aimed at one bank
  task automatic protocol_case(int bank);
    sf_ref_request request;
    u_mesh.add_stray(bank, 63, 0, 2);
    u_mesh.add_stray(bank, (bank * 5) % PET_ENTRIES, 1, 2);
    u_mesh.injections.push_back(1);
    u_mesh.injections.push_back(2);
    u_mesh.injections.push_back(4);
    u_mesh.injections.push_back(3);
    u_mesh.injections.push_back(5);
    fill(bank, 90, 1, 8, 7, OP_RD_UNIQUE);
    for (int i = 0; i < 8; i++) begin
      request = send(OP_RD_SHARED, 1, line(bank, 91, 1 + i));
      request = send(OP_RD_SHARED, 2, line(bank, 91, 1 + i));
    end
    request = send(OP_RD_UNIQUE, 8, line(bank, 90, 9));
    request = send(OP_RD_UNIQUE, 8, line(bank, 90, 10));
    request = send(OP_RD_UNIQUE, 8, line(bank, 90, 11));
    wait_done(request);
    request = send(OP_RD_UNIQUE, 8, line(bank, 91, 9));
    request = send(OP_RD_UNIQUE, 8, line(bank, 91, 10));
    drain();
    check_reg(bank_reg(bank, W_PROTOCOL));
  endtask

  task automatic test_errors();
    sf_ref_request request;
    int            first;
    int            second;
    int            third;
    logic [6:0]    syndrome;
    start_up();
    reference.dirty_percent = 0;
    u_axi.ready_delay_max   = 3;
    u_axi.data_delay_max    = 2;

    // One flipped bit in each of the 72 positions
    for (int i = 0; i < 72; i++) begin
      request = u_llc.make(i % 2 ? OP_RD_SHARED : OP_LOOKUP, i % 32, line(i % 8, 40 + i / 8, 1 + i));
      request.flip[i] = 1'b1;
      u_llc.push(request);
    end
    drain();
    check_reg(REG_ECC_CORR);

    // Two flipped bits, and three whose syndrome names no bit
    for (int b = 0; b < 4; b++) begin
      request = u_llc.make(OP_RD_SHARED, b, line(b, 50, 1));
      first  = $urandom_range(71);
      second = (first + $urandom_range(70, 1)) % 72;
      request.flip[first]  = 1'b1;
      request.flip[second] = 1'b1;
      request.retry = 1'b0;
      u_llc.push(request);
    end
    for (first = 0; first < 64; first++) begin
      for (second = first + 1; second < 64; second++) begin
        for (third = second + 1; third < 64; third++) begin
          syndrome = secded_code(first) ^ secded_code(second) ^ secded_code(third);
          if (syndrome >= 72) break;
        end
        if (syndrome >= 72) break;
      end
      if (syndrome >= 72) break;
    end
    request = u_llc.make(OP_LOOKUP, 9, line(4, 50, 1));
    request.flip[first]  = 1'b1;
    request.flip[second] = 1'b1;
    request.flip[third]  = 1'b1;
    request.retry = 1'b0;
    u_llc.push(request);
    drain();
    check_reg(REG_ECC_UNCORR);
    check_reg(REG_ECC_LOG);
    check_reg(REG_IRQ_STATUS);

    // Malformed: reserved opcodes, reserved bits, another slice
    for (int op = 4; op < 16; op += 3) begin
      request = u_llc.make(4'(op), 1, line(op % 8, 51, 1));
      request.retry = 1'b0;
      u_llc.push(request);
    end
    for (int i = 0; i < 4; i++) begin
      request = u_llc.make(OP_RD_SHARED, 2, line(i, 51, 2));
      request.rsvd  = 4'(1 << i);
      request.retry = 1'b0;
      u_llc.push(request);
    end
    request = u_llc.make(OP_RD_UNIQUE, 3, line(5, 51, 3));
    request.la[3:0] = SLICE ^ 4'h4;
    request.retry   = 1'b0;
    u_llc.push(request);
    drain();
    check_reg(REG_MALFORMED);

    // Directory parity: each field in each way of every bank
    for (int w = 0; w < NUM_WAYS; w++) begin
      parity_round(60 + w, FIELD_TAG, w);
      parity_round(70 + w, FIELD_PRESENCE, w);
      parity_round(80 + w, FIELD_STATE, w);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_reg(bank_reg(b, W_PARITY));
      check_reg(bank_reg(b, W_TAG));
    end

    // INJECT written in the cycles around its use
    case_inject_race();

    // Mesh protocol errors in every bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      protocol_case(b);
    end

    // Interrupt enables and write-one-to-clear
    check_reg(REG_IRQ_STATUS);
    for (int e = 0; e < 8; e++) begin
      write_reg(REG_IRQ_ENABLE, e);
      reference.irq_enable = 3'(e);
      check_irq();
    end
    write_irq_status(3'b111, 4'hE);
    check_reg(REG_IRQ_STATUS);
    for (int i = 0; i < 3; i++) begin
      write_irq_status(3'(1 << i));
      check_reg(REG_IRQ_STATUS);
      check_irq();
    end

    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    bit         completed;
    logic [1:0] response;
    u_axi.write(address, data, strobe, response, completed);
    if (!completed || response !== expected) begin
      reference.fail($sformatf("cycle %0d: write of %h to %h answered %b, expected %b", cycle, data, address,
                               response, expected));
    end
  endtask

  task automatic test_csr();
    sf_ref_request request;
    logic [11:0]   unmapped [$];
    logic [1:0]    write_response;
    logic [1:0]    read_response;
    logic [31:0]   read_data;
    bit            write_done;
    bit            read_done;
    start_up();
    u_axi.ready_delay_max = 4;
    u_axi.data_delay_max  = 3;
    check_all_registers();

    // Read-only registers ignore writes
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_ECC_CORR, 32'hFFFF_FFFF);
    write_reg(REG_ECC_LOG, 32'hFFFF_FFFF);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < W_INJECT; w++) begin
        write_reg(bank_reg(b, w), 32'hFFFF_FFFF);
      end
    end
    check_all_registers();

    // IRQ_ENABLE with byte strobes
    write_reg(REG_IRQ_ENABLE, 32'h7, 4'hF);
    reference.irq_enable = 3'h7;
    check_reg(REG_IRQ_ENABLE);
    write_reg(REG_IRQ_ENABLE, 32'h0, 4'hE);
    check_reg(REG_IRQ_ENABLE);
    write_reg(REG_IRQ_ENABLE, 32'h2, 4'h1);
    reference.irq_enable = 3'h2;
    check_reg(REG_IRQ_ENABLE);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFD, 4'hF);
    reference.irq_enable = 3'h5;
    check_reg(REG_IRQ_ENABLE);

    // INJECT of every bank, back to back, then read back to back
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_inject(b, 2'(b % 4));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_reg(bank_reg(b, W_INJECT));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_reg(bank_reg(b, W_INJECT), 32'h3, 4'hE);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_reg(bank_reg(b, W_INJECT));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_inject(b, 2'd0);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_reg(bank_reg(b, W_INJECT));
    end

    // A read and a write at once
    fork
      u_axi.write(bank_reg(2, W_INJECT), 32'h2, 4'hF, write_response, write_done);
      u_axi.read(bank_reg(2, W_INJECT), read_data, read_response, read_done);
    join
    if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY
        || (read_data !== 32'h0 && read_data !== 32'h2)) begin
      reference.fail($sformatf("cycle %0d: write and read at once answered %b and %b with %h", cycle,
                               write_response, read_response, read_data));
    end
    reference.inject[2]       = 2'd2;
    reference.inject_armed[2] = 1'b1;
    check_reg(bank_reg(2, W_INJECT));
    write_inject(2, 2'd0);

    // IRQ_STATUS bits 0 and 2 from a dropped request and a stray acknowledgment
    request = u_llc.make(OP_LOOKUP, 1, line(3, 9, 1));
    request.flip[3]  = 1'b1;
    request.flip[40] = 1'b1;
    request.retry    = 1'b0;
    u_llc.push(request);
    u_mesh.add_stray(6, 50, 4, 2);
    drain();
    check_reg(REG_IRQ_STATUS);
    check_irq();
    write_irq_status(3'b101, 4'h0);
    check_reg(REG_IRQ_STATUS);
    write_irq_status(3'b100);
    check_reg(REG_IRQ_STATUS);
    check_irq();
    write_irq_status(3'b001);
    check_reg(REG_IRQ_STATUS);
    check_irq();

    // Addresses that are not listed
    unmapped = {12'h01C, 12'h020, 12'h0FC, 12'h12C, 12'h13C, 12'h16C, 12'h2EC, 12'h2FC, 12'h300, 12'h7FC,
                12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h12A, 12'h2E9};
    foreach (unmapped[i]) begin
      check_reg(unmapped[i]);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end

    // Bits outside the fields of writable registers
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    reference.irq_enable = 3'h0;
    check_reg(REG_IRQ_ENABLE);
    write_irq_status(3'b000);
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFF8);
    check_reg(REG_IRQ_STATUS);
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_reg(bank_reg(b, W_INJECT), 32'hFFFF_FFFC);
      check_reg(bank_reg(b, W_INJECT));
    end

    // An error in the cycles around a clear of its bit
    case_irq_clear_race();

    // Counters after some traffic, read back to back
    for (int i = 0; i < 40; i++) begin
      request = send(i % 4 == 3 ? OP_EVICT : 4'(i % 3), i % 32, line(i % 8, 9 + i % 3, 1 + i % 5));
    end
    drain();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Dirty-slot shortage holds back mesh response credits
  // --------------------------------------------------------------------------
  task automatic credits_case(int bank);
    sf_ref_request request;
    logic [31:0]   status;
    logic [1:0]    response;
    int            lowest;
    longint        stalls;
    stalls = u_mesh.stat_credit_stalls;
    u_home.hold = 1'b1;
    for (int s = 0; s < 4; s++) begin
      fill(bank, 100 + s, 1, 8, s, OP_RD_UNIQUE);
    end
    for (int i = 0; i < 32; i++) begin
      request = send(OP_RD_UNIQUE, 10, line(bank, 100 + i % 4, 20 + i));
    end
    wait_done(request);

    // Each dirty acknowledgment takes a slot, and no writeback leaves
    lowest = 32;
    for (int i = 0; i < 6; i++) begin
      repeat (40) @(negedge clk);
      read_reg(bank_reg(bank, W_STATUS), status, response);
      if (response === OKAY && int'(status[11:6]) < lowest) begin
        lowest = int'(status[11:6]);
      end
    end
    $display("bank %0d: fewest free dirty slots %0d, %0d acknowledgments held by the mesh, %0d credit stalls", bank,
             lowest, u_mesh.ack_due.size(), u_mesh.stat_credit_stalls - stalls);
    if (lowest > DLB_LOW_MARK || u_mesh.ack_due.size() == 0 || u_mesh.stat_credit_stalls == stalls) begin
      reference.fail($sformatf("cycle %0d: bank %0d: no credit hold-back seen (fewest free slots %0d, waiting acknowledgments %0d)",
                               cycle, bank, lowest, u_mesh.ack_due.size()));
    end
    if (u_mesh.response_credits > 1) begin
      reference.fail($sformatf("cycle %0d: %0d mesh response credits returned while dirty slots are short",
                               cycle, u_mesh.response_credits));
    end
    u_home.hold = 1'b0;
    drain();
    check_reg(bank_reg(bank, W_STATUS));
  endtask

  // Lines ready in slots 0 to 16 while the pointer stands past them
  task automatic case_writeback_wrap(int bank);
    sf_ref_request request;
    longint        checked;
    drain();
    checked = reference.stat_order_decided;
    reference.slot_trace[bank] = "";
    u_home.hold = 1'b1;
    for (int s = 0; s < 3; s++) begin
      fill(bank, 110 + s, 1, 8, s, OP_RD_UNIQUE);
    end
    for (int i = 0; i < 18; i++) begin
      request = send(OP_RD_UNIQUE, 10, line(bank, 110 + i % 3, 20 + i));
    end
    wait_done(request);
    while (!u_mesh.idle()) @(negedge clk);
    repeat (40) @(negedge clk);

    // Seventeen lines leave and the one in slot 17 waits at the port
    u_home.stop_after = u_home.lines + 17;
    u_home.hold       = 1'b0;
    while (u_home.lines < u_home.stop_after) @(negedge clk);
    repeat (40) @(negedge clk);

    for (int i = 0; i < 17; i++) begin
      request = send(OP_RD_UNIQUE, 11, line(bank, 110 + i % 3, 40 + i));
    end
    wait_done(request);
    while (!u_mesh.idle()) @(negedge clk);
    repeat (40) @(negedge clk);
    u_home.stop_after = -1;
    drain();
    $display("bank %0d: writeback slots%s", bank, reference.slot_trace[bank]);
    if (reference.stat_order_decided - checked < 16) begin
      reference.fail($sformatf("cycle %0d: bank %0d writeback wrap case not reached (%0d lines decided by the slots)",
                               cycle, bank, reference.stat_order_decided - checked));
    end
  endtask

  // The wrap again with slot 15 left empty: a beat 0 without its beat 1
  // holds slot 15 while the next dirty line arrives, so that line is placed
  // in slot 15 or 16. Either way the lines leave in order of arrival.
  task automatic case_writeback_gap(int bank);
    sf_ref_request request;
    sf_ref_victim  victims [$];
    sf_ref_victim  late;
    sf_ref_victim  lone;
    sf_ref_victim  held;
    logic [39:0]   expected [$];
    longint        due;
    int            owner;
    drain();
    u_home.hold = 1'b1;
    for (int s = 0; s < 3; s++) begin
      fill(bank, 114 + s, 1, 8, s, OP_RD_UNIQUE);
    end
    for (int i = 0; i < 18; i++) begin
      request = send(OP_RD_UNIQUE, 10, line(bank, 114 + i % 3, 20 + i));
    end
    wait_done(request);
    while (!u_mesh.idle()) @(negedge clk);
    repeat (40) @(negedge clk);

    // Slots 0 to 16 leave; the line in slot 17 waits at the port
    u_home.stop_after = u_home.lines + 17;
    u_home.hold       = 1'b0;
    while (u_home.lines < u_home.stop_after) @(negedge clk);
    repeat (40) @(negedge clk);
    foreach (reference.bank_victims[bank][i]) begin
      if (reference.bank_victims[bank][i].dirty_core >= 0 && reference.bank_victims[bank][i].remaining == 0
          && reference.bank_victims[bank][i].wb_beats < 2) begin
        held = reference.bank_victims[bank][i];
      end
    end
    if (held == null) begin
      reference.fail($sformatf("cycle %0d: bank %0d writeback gap case not reached (no line held at the port)",
                               cycle, bank));
      u_home.stop_after = -1;
      drain();
      return;
    end
    expected.push_back(held.la);

    // Seventeen victims with their acknowledgments held
    u_mesh.ack_delay = HOLD;
    for (int i = 0; i < 17; i++) begin
      request = send(OP_RD_UNIQUE, 11, line(bank, 114 + i % 3, 40 + i));
    end
    wait_done(request);
    repeat (60) @(negedge clk);
    u_mesh.ack_delay = 80;
    foreach (reference.bank_victims[bank][i]) begin
      if (reference.bank_victims[bank][i].snooped >= 0 && reference.bank_victims[bank][i].remaining != 0) begin
        victims.push_back(reference.bank_victims[bank][i]);
      end
    end
    if (victims.size() != 17) begin
      reference.fail($sformatf("cycle %0d: bank %0d writeback gap case not reached (%0d snooped victims)", cycle,
                               bank, victims.size()));
      u_home.stop_after = -1;
      drain();
      return;
    end
    lone = victims.pop_back();
    late = victims.pop_back();

    // Fifteen dirty lines, a lone beat 0, then one more dirty line
    due = cycle + 2;
    foreach (victims[i]) begin
      if (victims[i].dirty_core < 0) begin
        reference.fail($sformatf("cycle %0d: victim %h of the writeback gap case returns no data", cycle,
                                 victims[i].la));
      end
      u_mesh.retime(victims[i], due);
      expected.push_back(victims[i].la);
      due += 3;
    end
    owner = 0;
    while (!lone.mask[owner]) owner++;
    u_mesh.retime(lone, -1);
    lone.dirty_core = -1;
    u_mesh.add_flit(due + 10, 5, bank, lone.entry, owner, 1'b1, 1'b0, null);
    u_mesh.retime(late, due + 12);
    expected.push_back(late.la);
    u_mesh.add_flit(due + 40, 0, bank, lone.entry, owner, 1'b0, 1'b0, lone);
    while (!u_mesh.idle()) @(negedge clk);
    repeat (40) @(negedge clk);

    u_home.line_order.delete();
    if (held.wb_beats == 1) begin
      u_home.line_order.push_back(held.la);
    end
    u_home.stop_after = -1;
    drain();
    foreach (expected[i]) begin
      if (i >= u_home.line_order.size() || u_home.line_order[i] != expected[i]) begin
        reference.fail($sformatf("cycle %0d: bank %0d writeback %0d after the wrap is %h, expected %h in order of arrival",
                                 cycle, bank, i, i < u_home.line_order.size() ? u_home.line_order[i] : 40'd0,
                                 expected[i]));
        foreach (expected[j]) begin
          $display("  %2d  expected %h  written %h", j, expected[j],
                   j < u_home.line_order.size() ? u_home.line_order[j] : 40'd0);
        end
        break;
      end
    end
  endtask

  // Every bank evicts at once on scarce snoop credits
  task automatic case_snoop_rotation();
    sf_ref_request request;
    drain();
    reference.dirty_percent  = 0;
    u_mesh.ack_delay         = 600;
    u_mesh.credit_delay_min  = 20;
    u_mesh.credit_delay_max  = 30;
    u_mesh.check_rotation    = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 3; s++) begin
        fill(b, 200 + s, 1, 8, 27, OP_RD_UNIQUE);
      end
    end
    drain();
    for (int i = 0; i < 24; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request = send(OP_RD_UNIQUE, 28, line(b, 200 + i % 3, 20 + i));
      end
    end
    drain(10000);
    $display("snoop rotation: %0d snoops checked, at most %0d snoops of other banks ahead of one", 
             u_mesh.rotation_checked, u_mesh.rotation_worst);
    if (u_mesh.rotation_checked < 150 || u_mesh.rotation_worst < 4) begin
      reference.fail($sformatf("cycle %0d: snoop rotation case not reached (%0d checked, worst %0d)", cycle,
                               u_mesh.rotation_checked, u_mesh.rotation_worst));
    end
    u_mesh.check_rotation   = 1'b0;
    u_mesh.credit_delay_min = 1;
    u_mesh.credit_delay_max = 4;
    u_mesh.ack_delay        = 80;
  endtask

  // Sustained dirty evictions of bank 0 against a slow home agent
  task automatic case_writeback_rotation();
    int lines;
    drain();
    reference.dirty_percent = 100;
    reference.wb_wait_worst = 0;
    lines = u_home.lines;
    u_home.ready_percent = 25;
    u_mesh.ack_delay     = 20;
    u_llc.evict_bank     = 0;
    u_llc.bank_enable    = 8'h01;
    u_llc.set_count      = 32;
    u_llc.retry_min      = 1;
    u_llc.retry_max      = 4;
    u_llc.traffic        = 1;
    repeat (4000) @(negedge clk);
    u_llc.traffic = 0;
    drain(10000);
    $display("writeback rotation: %0d lines, at most %0d lines of bank 0 written back ahead of a ready one",
             u_home.lines - lines, reference.wb_wait_worst);
    u_llc.evict_bank     = -1;
    u_llc.bank_enable    = 8'hFF;
    u_home.ready_percent = 60;
    u_mesh.ack_delay     = 80;
  endtask

  // --------------------------------------------------------------------------
  // Last ready line of a drain on every slot from 19 down to 0
  // --------------------------------------------------------------------------
  // A burst of n dirty lines into empty slots fills slots 0 to n-1 behind a
  // home agent that is not ready. With the round robin at 0 or at n or above,
  // the drain ends on slot n-1 and leaves the round robin at n, so bursts of
  // 20, 19, ... 1 from reset end on slots 19, 18, ... 0. Twenty is the most
  // that fills before response credits are held back.
  localparam int WALK_LONGEST = 20;
  localparam int WALK_LIMIT   = 400;

  int    walk_tag;
  int    walk_bursts;
  int    walk_lines;
  int    walk_unplaced;
  string walk_slots [NUM_BANKS];

  function automatic int unacknowledged(int bank);
    int count;
    count = 0;
    foreach (reference.bank_victims[bank][i]) begin
      if (reference.bank_victims[bank][i].done_at < 0 && reference.bank_victims[bank][i].remaining != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int held_victims(int bank);
    int count;
    count = 0;
    foreach (reference.bank_victims[bank][i]) begin
      if (reference.bank_victims[bank][i].snooped >= 0 && reference.bank_victims[bank][i].done_at < 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Half the bursts of a bank are acknowledged in reverse order of entry, so
  // slot k holds entry n-1-k instead of entry k. Neighbouring banks take
  // opposite halves.
  function automatic bit walk_reversed(int bank, int n);
    return (bank + n) % 2 == 1;
  endfunction

  task automatic walk_burst(int banks [$], int n);
    sf_ref_request request;
    sf_ref_victim  victims [NUM_BANKS][$];
    sf_ref_victim  order [NUM_BANKS][$];
    sf_ref_victim  last;
    int            count;
    int            left;
    int            limit;
    longint        start;
    longint        due;
    limit = WALK_LIMIT + 10 * n * banks.size();

    // Burst of n evictions in each bank, every line modified
    u_home.hold      = 1'b1;
    u_mesh.ack_delay = HOLD;
    for (int i = 0; i < n; i++) begin
      foreach (banks[k]) begin
        request = send(OP_RD_UNIQUE, 25, line(banks[k], 160 + i % 3, walk_tag + i));
      end
    end
    walk_tag += n;
    wait_done(request);
    start = cycle;
    do begin
      @(negedge clk);
      count = 0;
      foreach (banks[k]) begin
        count += held_victims(banks[k]);
      end
      if (count < n * banks.size() && cycle - start > limit) begin
        reference.fail($sformatf("cycle %0d: burst of %0d: %0d of %0d victims snooped after %0d cycles",
                                 cycle, n, count, n * banks.size(), limit));
        finish_run();
      end
    end while (count < n * banks.size());

    // Acknowledgments by entry, interleaved over the banks
    foreach (banks[k]) begin
      order[banks[k]].delete();
      for (int e = 0; e < 64; e++) begin
        foreach (reference.bank_victims[banks[k]][i]) begin
          if (reference.bank_victims[banks[k]][i].snooped >= 0 && reference.bank_victims[banks[k]][i].done_at < 0
              && reference.bank_victims[banks[k]][i].entry == e) begin
            order[banks[k]].push_back(reference.bank_victims[banks[k]][i]);
          end
        end
      end
      if (walk_reversed(banks[k], n)) begin
        order[banks[k]].reverse();
      end
    end
    due = cycle + 2;
    for (int r = 0; r < n; r++) begin
      foreach (banks[k]) begin
        u_mesh.retime(order[banks[k]][r], due);
      end
      due += 2;
    end
    u_mesh.ack_delay = 80;

    start = cycle;
    do begin
      @(negedge clk);
      count = 0;
      foreach (banks[k]) begin
        count += unacknowledged(banks[k]);
      end
      if (cycle - start > 2 * limit) begin
        reference.fail($sformatf("cycle %0d: burst of %0d: acknowledgments still due after %0d cycles with the home agent held",
                                 cycle, n, 2 * limit));
        finish_run();
      end
    end while (!(u_llc.idle() && u_mesh.idle() && count == 0));
    repeat (20) @(negedge clk);

    foreach (banks[k]) begin
      victims[banks[k]].delete();
      foreach (reference.bank_victims[banks[k]][i]) begin
        if (reference.bank_victims[banks[k]][i].done_at < 0
            && reference.bank_victims[banks[k]][i].dirty_core >= 0) begin
          victims[banks[k]].push_back(reference.bank_victims[banks[k]][i]);
        end
      end
      if (victims[banks[k]].size() != n || reference.pending_victims() != n * banks.size()) begin
        reference.fail($sformatf("cycle %0d: bank %0d: burst of %0d left %0d dirty lines waiting (%0d pending victims in all)",
                                 cycle, banks[k], n, victims[banks[k]].size(), reference.pending_victims()));
      end
    end

    // Drain, bounded so that a line never requested fails the run
    u_home.hold = 1'b0;
    start = cycle;
    do begin
      @(negedge clk);
      left = reference.pending_victims();
      if (left > 0 && cycle - start > limit) begin
        reference.fail($sformatf("cycle %0d: burst of %0d: %0d lines not written back %0d cycles after ha_wb_ready rose",
                                 cycle, n, left, limit));
        foreach (banks[k]) begin
          foreach (victims[banks[k]][i]) begin
            if (victims[banks[k]][i].wb_beats < 2) begin
              $display("  bank %0d slot %0d line %h: %0d beats written back", banks[k],
                       victims[banks[k]][i].slot, victims[banks[k]][i].la, victims[banks[k]][i].wb_beats);
            end
          end
        end
        finish_run();
      end
    end while (left > 0);

    // The last line written back must come from slot n-1
    foreach (banks[k]) begin
      last = null;
      foreach (victims[banks[k]][i]) begin
        if (last == null || victims[banks[k]][i].wb_done_at > last.wb_done_at) begin
          last = victims[banks[k]][i];
        end
      end
      if (last == null || last.slot < 0) begin
        walk_unplaced++;
      end else if (last.slot != n - 1) begin
        reference.fail($sformatf("cycle %0d: bank %0d: burst of %0d ended on slot %0d, expected slot %0d",
                                 cycle, banks[k], n, last.slot, n - 1));
      end
      walk_slots[banks[k]] = {walk_slots[banks[k]], $sformatf(" %0d%s", last == null ? -1 : last.slot,
                                                              walk_reversed(banks[k], n) ? "r" : "")};
      walk_lines += victims[banks[k]].size();
      walk_bursts++;
    end

    drain(limit);
    foreach (banks[k]) begin
      check_reg(bank_reg(banks[k], W_STATUS));
    end
  endtask

  // Every bank walks at once, except for the bursts of twenty. A bank that
  // holds twenty lines stops the response credits of all banks, so those
  // bursts go in pairs of banks, as only a pair completes on the credits
  // already in flight.
  task automatic case_last_slot_walk();
    int     banks [$];
    longint checked;
    longint decided;
    core_reset(16);
    wait_ready();
    checked = reference.stat_order_checked;
    decided = reference.stat_order_decided;
    reference.dirty_percent       = 100;
    reference.stray_dirty_percent = 0;
    u_home.ready_percent          = 100;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 3; s++) begin
        fill(b, 160 + s, 1, 8, 24, OP_RD_UNIQUE);
      end
    end
    drain();

    walk_tag      = 100;
    walk_bursts   = 0;
    walk_lines    = 0;
    walk_unplaced = 0;
    foreach (walk_slots[b]) begin
      walk_slots[b] = "";
    end
    for (int b = 0; b < NUM_BANKS / 2; b++) begin
      banks.delete();
      banks.push_back(b);
      banks.push_back(NUM_BANKS - 1 - b);
      walk_burst(banks, WALK_LONGEST);
    end
    banks.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      banks.push_back(b);
    end
    for (int n = WALK_LONGEST - 1; n >= 1; n--) begin
      walk_burst(banks, n);
    end

    $display("last-slot walk: %0d bursts in %0d banks, %0d lines written back, order checked on %0d (%0d with settled lines waiting), %0d last slots unknown",
             walk_bursts, NUM_BANKS, walk_lines, reference.stat_order_checked - checked,
             reference.stat_order_decided - decided, walk_unplaced);
    foreach (walk_slots[b]) begin
      $display("  bank %0d ended on slots%s (r: acknowledged in reverse)", b, walk_slots[b]);
    end
    u_home.ready_percent = 60;
  endtask

  task automatic test_credits();
    start_up();
    reference.dirty_percent       = 100;
    reference.stray_dirty_percent = 0;
    u_home.ready_percent          = 60;
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits_case(b);
    end
    report_mix();
    if (reference.stat_order_decided == 0) begin
      reference.fail("writeback order case not reached: no writeback had a settled line waiting in another slot");
    end
    case_writeback_wrap(1);
    case_writeback_gap(2);
    check_credits_at_rest();
    check_all_registers();

    // Arbiter rotation and writeback rotation under load
    case_snoop_rotation();
    case_writeback_rotation();
    check_credits_at_rest();
    check_all_registers();

    // As many snoop credits as the counter holds
    case_snoop_credit_cap();

    // Every slot once the last ready line, from a fresh reset
    case_last_slot_walk();
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // Random inputs before the first reset
  // --------------------------------------------------------------------------
  task automatic random_start(int cycles);
    if ($value$plusargs("random_start=%d", cycles) && cycles == 0) begin
      return;
    end
    armed                 <= 1'b0;
    u_axi.checking        = 1'b0;
    rst_n                 <= 1'b1;
    rst_axi_n             <= 1'b1;
    u_llc.junk_in_reset   = 1'b1;
    u_mesh.junk_in_reset  = 1'b1;
    u_home.junk_in_reset  = 1'b1;
    u_axi.junk            = 1'b1;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic end_junk();
    u_llc.junk_in_reset  = 1'b0;
    u_mesh.junk_in_reset = 1'b0;
    u_home.junk_in_reset = 1'b0;
    u_axi.junk           = 1'b0;
    u_axi.quiet();
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------
  string reset_outcomes;

  task automatic core_access_in_reset(bit write, int offset);
    bit          completed;
    logic [31:0] data;
    logic [1:0]  response;
    longint      reset_at;
    longint      expected;
    sf_ref_request request;
    for (int i = 0; i < 3; i++) begin
      request = send(OP_LOOKUP, i, line(5, 90, 1 + i));
    end
    drain(2000);
    expected = reference.lookups[5];
    reset_at = -1;
    fork
      begin
        if (write) begin
          u_axi.write(bank_reg(5, W_INJECT), 32'h2, 4'hF, response, completed);
        end else begin
          u_axi.read(bank_reg(5, W_LOOKUPS), data, response, completed);
        end
      end
      begin
        repeat (offset) @(negedge clk);
        reset_at = cycle + 1;
        assert_core_reset();
      end
    join
    if (!completed) begin
      reference.fail($sformatf("cycle %0d: access open at core reset was never answered", cycle));
    end else if (u_axi.finished_at > reset_at + 2 && response !== SLVERR) begin
      reference.fail($sformatf("cycle %0d: %s answered %b at cycle %0d after rst_n fell at %0d, expected SLVERR",
                               cycle, write ? "write" : "read", response, u_axi.finished_at, reset_at));
    end else if (response === OKAY && !write && longint'(data) != expected) begin
      reference.fail($sformatf("cycle %0d: read across core reset returned %0d, expected %0d", cycle, data,
                               expected));
    end else if (response !== OKAY && response !== SLVERR) begin
      reference.fail($sformatf("cycle %0d: access across core reset answered %b", cycle, response));
    end
    reset_outcomes = {reset_outcomes, !completed ? "-" : response === OKAY ? "O" : "S"};
    while (cycle < reset_at + 16) @(negedge clk);
    release_core_reset();
    wait_ready();
  endtask

  task automatic test_reset_core();
    sf_ref_request request;
    sf_ref_request early;
    longint        start;
    logic [31:0]   data;
    logic [1:0]    response;

    // rst_n alone from a random state, then the AXI reset
    random_start(30);
    @(negedge clk);
    armed <= 1'b1;
    rst_n <= 1'b0;
    end_junk();
    repeat (16) @(negedge clk);
    reference.core_reset();
    rst_n <= 1'b1;
    axi_reset(8);
    u_axi.checking = 1'b1;
    wait_ready();
    check_all_registers();

    // Mid-traffic: a lookup in flight, snoops out, a writeback half sent
    reference.dirty_percent = 80;
    u_home.hold_after_beat0 = 1'b1;
    u_llc.set_count = 8;
    u_llc.traffic   = 1;
    start = cycle;
    while (!(u_home.half_sent && u_mesh.ack_due.size() > 0 && u_llc.outstanding.size() > 0)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        reference.fail("mid-traffic reset case not reached");
        finish_run();
      end
    end
    $display("cycle %0d: core reset with %0d requests, %0d acknowledgments due, a writeback half sent", cycle,
             u_llc.outstanding.size(), u_mesh.ack_due.size());
    u_llc.junk_in_reset  = 1'b1;
    u_mesh.junk_in_reset = 1'b1;
    assert_core_reset();
    u_llc.traffic = 0;
    u_home.hold_after_beat0 = 1'b0;
    u_mesh.snoop_buffers      = 4;
    u_mesh.hold_snoop_credits = 1'b1;
    early = send(OP_RD_UNIQUE, 3, line(1, 3, 1));
    repeat (14) @(negedge clk);
    u_llc.junk_in_reset  = 1'b0;
    u_mesh.junk_in_reset = 1'b0;
    @(negedge clk);
    release_core_reset();
    wait_ready();

    // The first request leaves in the cycle after its bank's first credit
    wait_done(early);
    if (early.first_sent != u_llc.first_credit[1] + 1) begin
      reference.fail($sformatf("cycle %0d: first request sent at %0d, first credit at %0d", cycle, early.first_sent,
                               u_llc.first_credit[1]));
    end

    // Four snoop credits, none lost: six evictions, exactly four snoops
    fill(1, 3, 2, 7, 3, OP_RD_UNIQUE);
    for (int i = 0; i < 6; i++) begin
      request = send(OP_RD_UNIQUE, 4, line(1, 3, 20 + i));
    end
    repeat (300) @(negedge clk);
    if (u_mesh.snoops_taken != 4) begin
      reference.fail($sformatf("cycle %0d: %0d snoops sent on 4 credits returned after reset", cycle,
                               u_mesh.snoops_taken));
    end
    u_mesh.hold_snoop_credits = 1'b0;
    u_mesh.release_held_credits();
    drain();
    check_credits_at_rest();
    if (u_mesh.response_credits_total != MESH_RSP_CREDITS + u_mesh.flits_sent) begin
      reference.fail($sformatf("cycle %0d: %0d mesh response credits for %0d flits", cycle,
                               u_mesh.response_credits_total, u_mesh.flits_sent));
    end
    check_all_registers();

    // A register access open when rst_n falls, in each cycle of it
    reset_outcomes = "";
    for (int offset = 0; offset < 16; offset++) begin
      core_access_in_reset(1'b0, offset);
    end
    $display("read with rst_n falling 0 to 15 cycles after its address (O okay, S SLVERR): %s", reset_outcomes);
    reset_outcomes = "";
    for (int offset = 0; offset < 16; offset++) begin
      core_access_in_reset(1'b1, offset);
    end
    $display("write with rst_n falling 0 to 15 cycles after its address (O okay, S SLVERR): %s", reset_outcomes);

    // Register access while the core is held in reset
    assert_core_reset();
    read_reg(bank_reg(2, W_LOOKUPS), data, response);
    if (response !== SLVERR) begin
      reference.fail($sformatf("cycle %0d: core register read in reset answered %b", cycle, response));
    end
    check_reg(REG_ID);
    repeat (4) @(negedge clk);
    release_core_reset();
    wait_ready();

    // Core resets while writebacks of every bank are under way
    u_home.ready_percent = 70;
    for (int i = 0; i < 10; i++) begin
      longint dirty_before;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int t = 1; t <= 8; t++) begin
          request = send(OP_RD_UNIQUE, 11, line(b, 120, t));
        end
      end
      wait_done(request);
      repeat (10) @(negedge clk);
      dirty_before = u_mesh.stat_dirty_acks;
      u_mesh.force_dirty = NUM_BANKS;
      for (int b = 0; b < NUM_BANKS; b++) begin
        request = send(OP_RD_UNIQUE, 12, line(b, 120, 9));
      end
      while (u_mesh.stat_dirty_acks == dirty_before) @(negedge clk);
      repeat ($urandom_range(24)) @(negedge clk);
      core_reset(16);
      u_mesh.force_dirty = 0;
      wait_ready();
    end
    u_home.ready_percent = 100;

    // Bank 0 fills its dirty slots after those resets
    reference.dirty_percent       = 100;
    reference.stray_dirty_percent = 0;
    credits_case(0);
    reference.stray_dirty_percent = 5;

    // Core resets at random points of dirty traffic
    reference.dirty_percent = 80;
    u_home.ready_percent    = 50;
    u_llc.set_count         = 6;
    u_llc.traffic           = 1;
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(400, 150)) @(negedge clk);
      core_reset(16);
      wait_ready();
    end
    u_llc.traffic        = 0;
    u_home.ready_percent = 100;
    drain();
    check_credits_at_rest();

    // Core reset in every cycle around one writeback
    case_reset_writeback();

    // Normal traffic after all that
    u_llc.set_count = 16;
    u_llc.traffic   = 1;
    repeat (3000) @(negedge clk);
    u_llc.traffic = 0;
    drain();
    check_credits_at_rest();
    check_all_registers();
  endtask

  // --------------------------------------------------------------------------
  // AXI reset alone
  // --------------------------------------------------------------------------
  task automatic axi_access_in_reset(bit write, int offset);
    bit          completed;
    logic [31:0] data;
    logic [1:0]  response;
    int          bank;
    logic [1:0]  old_value;
    logic [1:0]  value;
    span_t       span;
    bit          mapped;
    bit          core_domain;
    bank   = offset % NUM_BANKS;
    old_value = reference.inject[bank];
    if (offset == 0 && write) begin
      reset_outcomes = "";
    end
    value  = old_value + 2'd1;
    fork
      begin
        if (write) begin
          u_axi.write(bank_reg(bank, W_INJECT), {30'd0, value}, 4'hF, response, completed);
        end else begin
          u_axi.read(bank_reg(bank, W_LOOKUPS), data, response, completed);
        end
      end
      begin
        repeat (offset) u_axi.drive_tick();
        axi_reset(8);
      end
    join

    // First access right after the reset, then every word the access could touch
    read_reg(bank_reg((bank + 3) % NUM_BANKS, W_LOOKUPS), data, response);
    span = reference.expect_reg(bank_reg((bank + 3) % NUM_BANKS, W_LOOKUPS), mapped, core_domain);
    if (response !== OKAY || longint'(data) != span.low) begin
      reference.fail($sformatf("cycle %0d: first read after the AXI reset returned %h (%b), expected %h", cycle,
                               data, response, span.low));
    end
    if (write) begin
      read_reg(bank_reg(bank, W_INJECT), data, response);
      if (response !== OKAY || (data !== {30'd0, old_value} && data !== {30'd0, value})) begin
        reference.fail($sformatf("cycle %0d: INJECT of bank %0d reads %h after a cut write of %0d over %0d",
                                 cycle, bank, data, value, old_value));
      end
      reference.inject[bank] = data[1:0];
      reset_outcomes = {reset_outcomes, data[1:0] == value ? "W" : "-"};
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_reg(bank_reg(b, W_INJECT));
      check_reg(bank_reg(b, W_LOOKUPS));
    end
    check_reg(REG_IRQ_ENABLE);
  endtask

  task automatic test_reset_axi();
    sf_ref_request request;

    // rst_axi_n alone from a random state, then the core reset
    random_start(30);
    u_axi.drive_tick();
    rst_axi_n <= 1'b0;
    end_junk();
    repeat (8) u_axi.drive_tick();
    reference.axi_reset();
    rst_axi_n <= 1'b1;
    u_axi.checking = 1'b1;
    check_reg(REG_ID);
    check_reg(REG_IRQ_ENABLE);

    // The neighbours are judged from the core reset on
    @(negedge clk);
    armed <= 1'b1;
    rst_n <= 1'b0;
    repeat (16) @(negedge clk);
    reference.core_reset();
    rst_n <= 1'b1;
    wait_ready();
    check_all_registers();

    // Distinct values in every bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i <= b; i++) begin
        request = send(OP_LOOKUP, i, line(b, 17, 1 + i));
      end
    end
    drain();
    write_reg(REG_IRQ_ENABLE, 32'h5);
    reference.irq_enable = 3'h5;

    // rst_axi_n in each cycle of a write and of a read
    for (int offset = 0; offset < 12; offset++) begin
      axi_access_in_reset(1'b1, offset);
      axi_access_in_reset(1'b0, offset);
    end
    $display("write with rst_axi_n falling 0 to 11 axi_clk cycles after its address (W took effect): %s",
             reset_outcomes);

    // Both resets together, from a random state
    random_start(20);
    @(negedge clk);
    armed     <= 1'b1;
    rst_n     <= 1'b0;
    rst_axi_n <= 1'b0;
    end_junk();
    repeat (16) @(negedge clk);
    reference.core_reset();
    reference.axi_reset();
    rst_n     <= 1'b1;
    rst_axi_n <= 1'b1;
    u_axi.checking = 1'b1;
    check_reg(REG_ID);
    wait_ready();
    check_all_registers();

    for (int i = 0; i < 60; i++) begin
      request = send(4'($urandom_range(3)), $urandom_range(31), line($urandom_range(7), 17, $urandom_range(6, 1)));
    end
    drain();
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_inject(b, 2'd0);
    end
    check_credits_at_rest();
    check_all_registers();
  endtask

  initial begin
    rst_n     = 1'b0;
    rst_axi_n = 1'b0;
    armed     = 1'b0;
    reference = new(SLICE);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("errors=%d", reference.error_limit)) begin
      reference.error_limit = 1;
    end
    void'($urandom(seed));
    cycle_limit = 60000;
    $display("test %s seed %0d clk %0.3f ns", test, seed, period_ns);

    case (test)
      "workload":    test_workload();
      "evict":       test_evict();
      "evict_dirty": test_evict_dirty();
      "random":      test_random();
      "conflicts":   test_conflicts();
      "errors":      test_errors();
      "csr":         test_csr();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "credits":     test_credits();
      default: reference.fail($sformatf("unknown test %s", test));
    endcase
    $display("test %s ended at cycle %0d", test, cycle);
    finish_run();
  end

endmodule
