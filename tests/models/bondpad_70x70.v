// ============================================================================
// bondpad_70x70.v
// Behavioural model of the bond pad
// ============================================================================

// The pin is declared an input, because Verilator takes an inout joined to a
// chip input for a second driver of that input
module bondpad_70x70 (
  input pad
);

endmodule
