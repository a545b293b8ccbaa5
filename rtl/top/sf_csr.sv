// ============================================================================
// sf_csr.sv : AXI4-Lite register slave and core-domain handshake
// ============================================================================
module sf_csr
  import sf_pkg::*;
(
  // Clocks and resets
  input  logic                 clk,
  input  logic                 rst_early_n,
  input  logic                 rst_core_n,
  input  logic [3:0]           bank_rst_n,
  input  logic                 axi_clk,
  input  logic                 rst_axi_n,
  input  logic                 rst_axi_sync_n,

  // AXI4-Lite slave
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  // No register has a writable bit above byte 0, so only wstrb[0] is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_irq,

  // Front registers
  input  logic [2:0]           irq_status,
  input  logic [31:0]          ecc_corrected,
  input  logic [31:0]          ecc_uncorrectable,
  input  logic [31:0]          malformed_count,
  input  logic [7:0]           ecc_log,
  output logic [2:0]           irq_clear,

  // Bank register bus
  output logic [NUM_BANKS-1:0] csr_valid,
  output logic                 csr_write,
  output logic [3:0]           csr_addr,
  output logic [31:0]          csr_wdata,
  input  logic                 csr_ready,
  input  logic [31:0]          csr_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5346_0100;

  // ------------------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SPACE_ID,
    SPACE_ENABLE,
    SPACE_CORE,
    SPACE_NONE
  } space_t;

  // Every register is a whole word, so an address that is not a multiple of
  // four is not listed and answers SLVERR.
  function automatic space_t decode(input logic [11:0] address);
    logic [9:0] word;
    logic       bank_word;
    word      = address[11:2];
    bank_word = ((word[9:6] == 4'd1) | (word[9:6] == 4'd2)) & (word[3:0] <= 4'd10);
    if (address[1:0] != 2'd0) begin
      return SPACE_NONE;
    end else if (word == 10'd0) begin
      return SPACE_ID;
    end else if (word == 10'd1) begin
      return SPACE_ENABLE;
    end else if (((word >= 10'd2) & (word <= 10'd6)) | bank_word) begin
      return SPACE_CORE;
    end else begin
      return SPACE_NONE;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Core-domain state seen from both clocks
  // ------------------------------------------------------------------------
  logic core_up;
  logic axi_up;

  assign core_up = rst_early_n & rst_core_n & (&bank_rst_n);
  assign axi_up  = rst_axi_sync_n;

  // ------------------------------------------------------------------------
  // AXI write channel
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PHASE_COLLECT,
    PHASE_EXEC,
    PHASE_CORE,
    PHASE_RESP
  } phase_t;

  phase_t      write_phase;
  logic        write_error;
  logic        aw_held;
  logic        w_held;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic        w_strobe;
  logic [2:0]  irq_enable;
  space_t      write_space;
  logic        aw_take;
  logic        w_take;

  phase_t      read_phase;
  logic        read_error;
  logic [11:0] ar_addr;
  space_t      read_space;

  logic        req_toggle;
  logic        req_write;
  logic        ack_toggle;
  logic [31:0] core_rdata;
  logic        prefer_write;
  logic        engine_busy;
  logic        write_wants;
  logic        read_wants;
  logic        launch_write;
  logic        launch_read;
  logic        core_answered;

  assign write_space   = decode(aw_addr);
  assign read_space    = decode(ar_addr);
  assign aw_take       = axi_awvalid & axi_awready;
  assign w_take        = axi_wvalid & axi_wready;
  assign core_answered = ack_toggle == req_toggle;

  // ------------------------------------------------------------------------
  // Core access launch, one at a time
  // ------------------------------------------------------------------------
  // No launch once rst_axi_n is low, so that every access the core sees was
  // launched before the AXI reset and is carried out whole.
  assign engine_busy  = (write_phase == PHASE_CORE) | (read_phase == PHASE_CORE);
  assign write_wants  = (write_phase == PHASE_EXEC) & (write_space == SPACE_CORE)
                      & core_up & rst_axi_n & ~engine_busy;
  assign read_wants   = (read_phase == PHASE_EXEC) & (read_space == SPACE_CORE)
                      & core_up & rst_axi_n & ~engine_busy;
  assign launch_write = write_wants & (prefer_write | ~read_wants);
  assign launch_read  = read_wants & ~launch_write;

  always_ff @(posedge axi_clk) begin
    if (!rst_axi_sync_n) begin
      req_toggle   <= 1'b0;
      req_write    <= 1'b0;
      prefer_write <= 1'b0;
    end else if (launch_write | launch_read) begin
      req_toggle   <= ~req_toggle;
      req_write    <= launch_write;
      prefer_write <= launch_read;
    end
  end

  // ------------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (!rst_axi_sync_n) begin
      write_phase <= PHASE_COLLECT;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      write_error <= 1'b0;
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      irq_enable  <= '0;
    end else begin
      case (write_phase)
        PHASE_COLLECT: begin
          aw_held     <= aw_held | aw_take;
          w_held      <= w_held | w_take;
          axi_awready <= rst_axi_n & ~(aw_held | aw_take);
          axi_wready  <= rst_axi_n & ~(w_held | w_take);
          if (aw_held & w_held) begin
            write_phase <= PHASE_EXEC;
          end
        end
        PHASE_EXEC: begin
          case (write_space)
            SPACE_ID: begin
              write_error <= 1'b0;
              axi_bvalid  <= 1'b1;
              write_phase <= PHASE_RESP;
            end
            SPACE_ENABLE: begin
              if (w_strobe) begin
                irq_enable <= w_data[2:0];
              end
              write_error <= 1'b0;
              axi_bvalid  <= 1'b1;
              write_phase <= PHASE_RESP;
            end
            SPACE_CORE: begin
              if (!core_up) begin
                write_error <= 1'b1;
                axi_bvalid  <= 1'b1;
                write_phase <= PHASE_RESP;
              end else if (launch_write) begin
                write_phase <= PHASE_CORE;
              end
            end
            default: begin
              write_error <= 1'b1;
              axi_bvalid  <= 1'b1;
              write_phase <= PHASE_RESP;
            end
          endcase
        end
        PHASE_CORE: begin
          if (!core_up) begin
            write_error <= 1'b1;
            axi_bvalid  <= 1'b1;
            write_phase <= PHASE_RESP;
          end else if (core_answered) begin
            write_error <= 1'b0;
            axi_bvalid  <= 1'b1;
            write_phase <= PHASE_RESP;
          end
        end
        default: begin
          if (axi_bready) begin
            axi_bvalid  <= 1'b0;
            aw_held     <= 1'b0;
            w_held      <= 1'b0;
            axi_awready <= rst_axi_n;
            axi_wready  <= rst_axi_n;
            write_phase <= PHASE_COLLECT;
          end
        end
      endcase

      // The response drops in the first cycle of rst_axi_n, ahead of the
      // reset pipeline, because an AXI slave drives no valid in reset
      if (!rst_axi_n) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr;
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strobe <= axi_wstrb[0];
    end
  end

  // ------------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (!rst_axi_sync_n) begin
      read_phase  <= PHASE_COLLECT;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      read_error  <= 1'b0;
      axi_rdata   <= '0;
    end else begin
      case (read_phase)
        PHASE_COLLECT: begin
          axi_arready <= rst_axi_n & ~(axi_arvalid & axi_arready);
          if (axi_arvalid & axi_arready) begin
            read_phase <= PHASE_EXEC;
          end
        end
        PHASE_EXEC: begin
          case (read_space)
            SPACE_ID: begin
              axi_rdata  <= ID_VALUE;
              read_error <= 1'b0;
              axi_rvalid <= 1'b1;
              read_phase <= PHASE_RESP;
            end
            SPACE_ENABLE: begin
              axi_rdata  <= {29'd0, irq_enable};
              read_error <= 1'b0;
              axi_rvalid <= 1'b1;
              read_phase <= PHASE_RESP;
            end
            SPACE_CORE: begin
              if (!core_up) begin
                axi_rdata  <= '0;
                read_error <= 1'b1;
                axi_rvalid <= 1'b1;
                read_phase <= PHASE_RESP;
              end else if (launch_read) begin
                read_phase <= PHASE_CORE;
              end
            end
            default: begin
              axi_rdata  <= '0;
              read_error <= 1'b1;
              axi_rvalid <= 1'b1;
              read_phase <= PHASE_RESP;
            end
          endcase
        end
        PHASE_CORE: begin
          if (!core_up) begin
            axi_rdata  <= '0;
            read_error <= 1'b1;
            axi_rvalid <= 1'b1;
            read_phase <= PHASE_RESP;
          end else if (core_answered) begin
            axi_rdata  <= core_rdata;
            read_error <= 1'b0;
            axi_rvalid <= 1'b1;
            read_phase <= PHASE_RESP;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid  <= 1'b0;
            axi_arready <= rst_axi_n;
            read_phase  <= PHASE_COLLECT;
          end
        end
      endcase

      if (!rst_axi_n) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arvalid & axi_arready) begin
      ar_addr <= axi_araddr;
    end
  end

  // SLVERR is the only error answer, so the low bit of a response is zero
  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};

  // ------------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (!rst_axi_sync_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= rst_axi_n & (|(irq_status & irq_enable));
    end
  end

  // ------------------------------------------------------------------------
  // Core side of the handshake
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_ISSUE,
    STEP_BANK
  } step_t;

  step_t       step;
  logic        req_seen;
  logic        drop;
  logic        start;
  logic        finish;
  logic        op_write;
  logic [9:0]  op_word;
  logic [31:0] op_wdata;
  logic        op_strobe;
  logic        op_front;
  logic [2:0]  op_bank;
  logic [31:0] front_rdata;

  assign start    = (step == STEP_IDLE) & (req_toggle != req_seen) & axi_up & core_up;
  assign op_front = op_word[9:6] == 4'd0;
  assign op_bank  = {op_word[7], op_word[5:4]};
  assign finish   = ((step == STEP_ISSUE) & (op_front | (op_write & ~op_strobe)))
                  | ((step == STEP_BANK) & csr_ready);

  always_comb begin
    case (op_word[2:0])
      3'd2:    front_rdata = {29'd0, irq_status};
      3'd3:    front_rdata = ecc_corrected;
      3'd4:    front_rdata = ecc_uncorrectable;
      3'd5:    front_rdata = malformed_count;
      default: front_rdata = {24'd0, ecc_log};
    endcase
  end

  // The toggles follow the AXI side while either domain is in reset, so
  // that neither reset alone leaves a difference that reads as a request.
  // An access already started when the AXI side resets is finished, but its
  // answer is dropped.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      step       <= STEP_IDLE;
      drop       <= 1'b0;
      csr_valid  <= '0;
      irq_clear  <= '0;
      req_seen   <= req_toggle;
      ack_toggle <= req_toggle;
    end else begin
      csr_valid <= '0;
      irq_clear <= '0;

      case (step)
        STEP_IDLE: begin
          if (start) begin
            req_seen <= req_toggle;
            step     <= STEP_ISSUE;
          end
        end
        STEP_ISSUE: begin
          if (op_front) begin
            if (op_write & op_strobe & (op_word[2:0] == 3'd2)) begin
              irq_clear <= op_wdata[2:0];
            end
            step <= STEP_IDLE;
          end else if (op_write & ~op_strobe) begin
            step <= STEP_IDLE;
          end else begin
            csr_valid[op_bank] <= 1'b1;
            step               <= STEP_BANK;
          end
        end
        default: begin
          if (csr_ready) begin
            step <= STEP_IDLE;
          end
        end
      endcase

      if (finish) begin
        drop <= 1'b0;
        if (!drop) begin
          ack_toggle <= req_seen;
        end
      end

      if (!axi_up) begin
        req_seen   <= req_toggle;
        ack_toggle <= req_toggle;
        if ((step != STEP_IDLE) & ~finish) begin
          drop <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_write  <= req_write;
      op_word   <= req_write ? aw_addr[11:2] : ar_addr[11:2];
      op_wdata  <= w_data;
      op_strobe <= w_strobe;
    end
    if ((step == STEP_ISSUE) & op_front) begin
      core_rdata <= front_rdata;
    end else if ((step == STEP_BANK) & csr_ready) begin
      core_rdata <= csr_rdata;
    end
  end

  assign csr_write = op_write;
  assign csr_addr  = op_word[3:0];
  assign csr_wdata = op_wdata;

endmodule
