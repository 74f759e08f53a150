// ============================================================================
// sg13g2_IOPadIn.v
// Behavioural model of the kit input pad
// ============================================================================

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule
