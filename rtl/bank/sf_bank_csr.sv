// ============================================================================
// sf_bank_csr.sv : bank counters, status and error injection
// ============================================================================
module sf_bank_csr (
  input  logic        clk,
  input  logic        rst_n,

  // Register access
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [3:0]  csr_addr,
  // Only INJECT is writable, so bits 31:2 are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ready,
  output logic [31:0] csr_rdata,

  // Events
  input  logic        event_lookup,
  input  logic        event_hit,
  input  logic        event_alloc,
  input  logic        event_eviction,
  input  logic        event_conflict,
  input  logic        event_parity,
  input  logic        event_tag,
  input  logic        event_proto,
  input  logic [12:0] error_log,

  // Status
  input  logic [5:0]  in_use,
  input  logic [5:0]  free_slots,
  input  logic        init_done,

  // Error injection
  output logic [1:0]  inject,
  input  logic        inject_used
);

  localparam logic [3:0] WORD_STATUS    = 4'd8;
  localparam logic [3:0] WORD_ERROR_LOG = 4'd9;
  localparam logic [3:0] WORD_INJECT    = 4'd10;

  // ==========================================================================
  // Counters, words 0 to 7
  // ==========================================================================
  logic [7:0]        events;
  logic [7:0][31:0]  counter;

  assign events = {event_proto, event_tag, event_parity, event_conflict,
                   event_eviction, event_alloc, event_hit, event_lookup};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (events[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  logic [12:0] log_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_word <= '0;
    end else if (event_parity || event_tag) begin
      log_word <= error_log;
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================
  logic        access;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [1:0]  access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= csr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_valid) begin
      access_write <= csr_write;
      access_addr  <= csr_addr;
      access_wdata <= csr_wdata[1:0];
    end
  end

  // A write in the cycle of use wins, so the new value is not lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (access && access_write && access_addr == WORD_INJECT) begin
      inject <= access_wdata;
    end else if (inject_used) begin
      inject <= '0;
    end
  end

  logic [31:0] read_word;

  always_comb begin
    case (access_addr)
      WORD_STATUS:    read_word = {19'd0, init_done, free_slots, in_use};
      WORD_ERROR_LOG: read_word = {19'd0, log_word};
      WORD_INJECT:    read_word = {30'd0, inject};
      default:        read_word = access_addr[3] ? 32'd0 : counter[access_addr[2:0]];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ready <= 1'b0;
    end else begin
      csr_ready <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      csr_rdata <= read_word;
    end else begin
      csr_rdata <= '0;
    end
  end

endmodule
