// ============================================================================
// sg13g2_IOPadOut16mA.v
// Behavioural model of the kit 16 mA output pad
// ============================================================================

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);

  assign pad = c2p;

endmodule
