// ============================================================================
// sf_tb_home.sv : home-agent model for the testbench
// ============================================================================
module sf_tb_home (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         ha_wb_valid,
  input  logic [47:0]  ha_wb_hdr,
  input  logic [255:0] ha_wb_data,
  output logic         ha_wb_ready
);

  import sf_ref_pkg::*;

  int           ready_percent;
  bit           hold;
  bit           hold_after_beat0;
  bit           junk_in_reset;
  longint       stop_after;
  logic [39:0]  line_order [$];

  bit           half_sent;
  logic [39:0]  half_line;
  bit           stalled;
  logic [47:0]  stalled_header;
  logic [255:0] stalled_data;
  longint       beats;
  longint       lines;
  longint       last_accept;

  initial begin
    ready_percent    = 100;
    hold             = 1'b0;
    hold_after_beat0 = 1'b0;
    junk_in_reset    = 1'b0;
    stop_after       = -1;
    ha_wb_ready      = 1'b0;
    beats            = 0;
    lines            = 0;
    last_accept      = -1;
    clear_state();
  end

  function automatic void clear_state();
    half_sent = 1'b0;
    half_line = '0;
    stalled   = 1'b0;
  endfunction

  function automatic bit idle();
    return !half_sent;
  endfunction

  always @(negedge clk) begin
    bit ready;
    if (!rst_n) begin
      clear_state();
      ha_wb_ready <= junk_in_reset ? 1'($urandom) : 1'b0;
    end else begin
      if (ha_wb_valid !== 1'b0 && ha_wb_valid !== 1'b1) begin
        reference.fail($sformatf("cycle %0d: ha_wb_valid is unknown", cycle));
      end

      // A beat held by ready must not change
      if (stalled && (ha_wb_valid !== 1'b1 || ha_wb_hdr !== stalled_header || ha_wb_data !== stalled_data)) begin
        reference.fail($sformatf("cycle %0d: writeback beat %h changed or dropped while ha_wb_ready was low",
                                 cycle, stalled_header));
      end

      ready = !hold && !(hold_after_beat0 && half_sent) && !(stop_after >= 0 && lines >= stop_after)
              && ($urandom_range(99) < ready_percent);
      ha_wb_ready <= ready;
      stalled        = ha_wb_valid === 1'b1 && !ready;
      stalled_header = ha_wb_hdr;
      stalled_data   = ha_wb_data;

      if (ha_wb_valid === 1'b1 && ready) begin
        if (half_sent && (ha_wb_hdr[39:0] != half_line || ha_wb_hdr[45] != 1'b1)) begin
          reference.fail($sformatf("cycle %0d: writeback beat %h arrived before beat 1 of %h",
                                   cycle, ha_wb_hdr, half_line));
        end
        reference.writeback_seen(ha_wb_hdr, ha_wb_data, cycle);
        if (!ha_wb_hdr[45]) begin
          line_order.push_back(ha_wb_hdr[39:0]);
        end
        beats++;
        last_accept = cycle;
        half_sent   = !ha_wb_hdr[45];
        half_line   = ha_wb_hdr[39:0];
        if (ha_wb_hdr[45]) begin
          lines++;
        end
      end
    end
  end

endmodule
