// ============================================================================
// sg13g2_lgcp_1.v
// Behavioural model of the kit leaf clock gate
// ============================================================================

module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(*) begin
    if (!CLK) enable_latch = GATE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
