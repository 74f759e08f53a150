// ============================================================================
// sg13g2_slgcp_1.v
// Behavioural model of the kit clock gate
// ============================================================================

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(*) begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
