// ============================================================================
// clock_or.sv  Two-input clock combiner for gated clocks
// ============================================================================

module clock_or (
  input  logic clk0,
  input  logic clk1,
  output logic clk
);

  sg13g2_or2_2 u_cell (
    .A (clk0),
    .B (clk1),
    .X (clk)
  );

endmodule
