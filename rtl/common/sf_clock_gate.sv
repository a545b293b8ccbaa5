// ============================================================================
// sf_clock_gate.sv : clock gate of one memory clock pin
// ============================================================================
// The memory macros draw their clock-pin energy on every edge that reaches
// them, accessed or not. Each memory clock pin is therefore driven through a
// gate of its own, open in the cycles of an access on that port, and open in
// every cycle while the scan enable is high. The gate is the kit's
// latch-based integrated clock gate, instantiated here so that the enable is
// latched while the clock is low, as in the layout, in every simulation.
module sf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
