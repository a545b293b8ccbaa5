// ============================================================================
// sf_snpgen.sv : snoop output register and skid credits
// ============================================================================
module sf_snpgen
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Allocation buffer
  input  logic        send,
  input  bank_snp_t   send_data,
  output logic        credit_ok,

  // Station skid queue
  output logic        snp_valid,
  output logic [70:0] snp,
  input  logic        snp_credit
);

  // Skid credits, counted straight from the station's credit register to
  // keep the loop through the station and the arbiter short
  logic [1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(SNOOP_SKID);
    end else begin
      credits <= credits + {1'b0, snp_credit} - {1'b0, send};
    end
  end

  assign credit_ok = credits != 2'd0;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
    end else begin
      snp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      snp <= send_data;
    end else begin
      snp <= '0;
    end
  end

`ifndef SYNTHESIS
  // Checks start after four cycles of reset. A random start can leave a
  // short pulse in the reset pipeline that resets this block but not the
  // blocks that drive it, and only a reset from the port lasts four cycles.
  logic [3:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '1;
    reset_seen    = 1'b0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    if (reset_history == 4'd0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_credit_limit: assert (!(snp_credit && !send && credits == 2'(SNOOP_SKID)));
    end
  end
`endif

endmodule
