// ============================================================================
// sf_tb_axi.sv : AXI4-Lite master for the testbench
// ============================================================================
module sf_tb_axi (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_axi_n,
  input  longint      cycle,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_irq
);

  import sf_ref_pkg::*;

  localparam int TIMEOUT = 400;

  bit     write_open;
  bit     read_open;
  bit     junk;
  bit     checking;
  int     ready_delay_max;
  int     data_delay_max;
  longint accesses;
  longint finished_at;

  initial begin
    axi_awvalid   = 1'b0;
    axi_awaddr    = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_araddr    = '0;
    axi_rready    = 1'b0;
    write_open    = 1'b0;
    read_open     = 1'b0;
    junk          = 1'b0;
    checking      = 1'b0;
    ready_delay_max = 0;
    data_delay_max  = 0;
    accesses      = 0;
    finished_at   = 0;
  end

  // --------------------------------------------------------------------------
  // Ticks: drive a quarter into an axi_clk cycle, sample at three quarters
  // --------------------------------------------------------------------------
  task automatic drive_tick();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic sample_tick();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic quiet();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    write_open  = 1'b0;
    read_open   = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Write and read; completed is 0 when rst_axi_n cut the access short
  // --------------------------------------------------------------------------
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    int waited;
    int data_hold;
    int ready_hold;
    bit seen;
    completed  = 1'b0;
    response   = 2'bxx;
    data_hold  = data_delay_max > 0 ? $urandom_range(data_delay_max) : 0;
    ready_hold = ready_delay_max > 0 ? $urandom_range(ready_delay_max) : 0;
    drive_tick();
    if (!rst_axi_n) begin
      return;
    end
    write_open  = 1'b1;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = data_hold == 0;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_bready  = ready_hold == 0;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      sample_tick();
      if (!rst_axi_n) begin
        quiet();
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      drive_tick();
      if (!rst_axi_n) begin
        quiet();
        return;
      end
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (data_hold > 0) begin
        data_hold--;
        axi_wvalid = data_hold == 0;
      end
      if (++waited > TIMEOUT) begin
        reference.fail($sformatf("cycle %0d: write to %h not accepted", cycle, address));
        quiet();
        return;
      end
    end
    waited = 0;
    seen   = 1'b0;
    forever begin
      sample_tick();
      if (!rst_axi_n) begin
        quiet();
        return;
      end
      if (axi_bvalid === 1'b1) begin
        if (seen && axi_bresp !== response) begin
          reference.fail($sformatf("cycle %0d: bresp changed while bready was low", cycle));
        end
        seen     = 1'b1;
        response = axi_bresp;
        if (axi_bready) begin
          break;
        end
      end else if (seen) begin
        reference.fail($sformatf("cycle %0d: bvalid withdrawn while bready was low", cycle));
      end
      if (++waited > TIMEOUT) begin
        reference.fail($sformatf("cycle %0d: write to %h never answered", cycle, address));
        quiet();
        return;
      end
      if (seen) begin
        ready_hold--;
      end
      if (seen && ready_hold <= 0) begin
        drive_tick();
        if (!rst_axi_n) begin
          quiet();
          return;
        end
        axi_bready = 1'b1;
      end
    end
    finished_at = cycle;
    drive_tick();
    axi_bready = 1'b0;
    write_open = 1'b0;
    completed  = 1'b1;
    accesses++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    int waited;
    int ready_hold;
    bit seen;
    completed  = 1'b0;
    response   = 2'bxx;
    data       = 'x;
    ready_hold = ready_delay_max > 0 ? $urandom_range(ready_delay_max) : 0;
    drive_tick();
    if (!rst_axi_n) begin
      return;
    end
    read_open   = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_rready  = ready_hold == 0;
    waited      = 0;
    forever begin
      sample_tick();
      if (!rst_axi_n) begin
        quiet();
        return;
      end
      if (axi_arready === 1'b1) begin
        break;
      end
      drive_tick();
      if (++waited > TIMEOUT) begin
        reference.fail($sformatf("cycle %0d: read of %h not accepted", cycle, address));
        quiet();
        return;
      end
    end
    drive_tick();
    axi_arvalid = 1'b0;
    if (!rst_axi_n) begin
      quiet();
      return;
    end

    // The read data may already be valid in the cycle after the address
    waited = 0;
    seen   = 1'b0;
    forever begin
      sample_tick();
      if (!rst_axi_n) begin
        quiet();
        return;
      end
      if (axi_rvalid === 1'b1) begin
        if (seen && (axi_rresp !== response || axi_rdata !== data)) begin
          reference.fail($sformatf("cycle %0d: read response changed while rready was low", cycle));
        end
        seen     = 1'b1;
        data     = axi_rdata;
        response = axi_rresp;
        if (axi_rready) begin
          break;
        end
      end else if (seen) begin
        reference.fail($sformatf("cycle %0d: rvalid withdrawn while rready was low", cycle));
      end
      if (++waited > TIMEOUT) begin
        reference.fail($sformatf("cycle %0d: read of %h never answered", cycle, address));
        quiet();
        return;
      end
      if (seen) begin
        ready_hold--;
      end
      if (seen && ready_hold <= 0) begin
        drive_tick();
        if (!rst_axi_n) begin
          quiet();
          return;
        end
        axi_rready = 1'b1;
      end
    end
    finished_at = cycle;
    drive_tick();
    axi_rready = 1'b0;
    read_open  = 1'b0;
    completed  = 1'b1;
    accesses++;
  endtask

  // --------------------------------------------------------------------------
  // Unasked responses, and quiet while in reset
  // --------------------------------------------------------------------------
  int reset_ticks;

  always @(negedge clk) begin
    if (junk && axi_clk === 1'b1) begin
      axi_awvalid = 1'($urandom);
      axi_wvalid  = 1'($urandom);
      axi_bready  = 1'($urandom);
      axi_arvalid = 1'($urandom);
      axi_rready  = 1'($urandom);
      axi_awaddr  = 12'($urandom);
      axi_araddr  = 12'($urandom);
      axi_wdata   = $urandom;
      axi_wstrb   = 4'($urandom);
    end
    if (checking && axi_clk === 1'b0) begin
      if (!rst_axi_n) begin
        reset_ticks++;
        if (reset_ticks >= 2 && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1 || axi_irq === 1'b1)) begin
          reference.fail($sformatf("cycle %0d: bvalid %b rvalid %b axi_irq %b in axi_clk cycle %0d of rst_axi_n low",
                                   cycle, axi_bvalid, axi_rvalid, axi_irq, reset_ticks));
        end
      end else begin
        reset_ticks = 0;
        if (axi_bvalid === 1'b1 && !write_open) begin
          reference.fail($sformatf("cycle %0d: write response with no write open", cycle));
        end
        if (axi_rvalid === 1'b1 && !read_open) begin
          reference.fail($sformatf("cycle %0d: read response with no read open", cycle));
        end
      end
    end
  end

endmodule
