// ============================================================================
// bondpad_70x70.v  Model of the bond pad: metal only, one input pin
// ============================================================================

module bondpad_70x70 (
  input wire pad
);
endmodule
