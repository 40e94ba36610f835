// ============================================================================
// asrc_dco.v  Behavioural model of the DCO
// ============================================================================

module asrc_dco (
  input  wire        clk,
  input  wire [23:0] tune,
  input  wire        tune_strobe,
  output reg  [15:0] period_count,
  output reg         mclk,
  inout  wire        avdd,
  inout  wire        avss
);

  timeunit 1ns;
  timeprecision 1ps;

  // MCLK = 24.576 MHz * (1 + (tune - 2^23) * 2^-32)
  localparam real NOMINAL_PERIOD_NS = 1000.0 / 24.576;
  localparam real TUNE_STEP         = 1.0 / 4294967296.0;

  reg  [23:0] tune_q;
  reg  [15:0] mclk_count;
  real        half_period_ns;
  real        next_edge_ns;

  // Tuning word. The power-up word is not given for the DCO, so it is
  // drawn at random over the whole range, and only the strobe after reset
  // brings MCLK to the centre.
  initial tune_q = 24'($urandom);

  always @(posedge clk) begin
    if (tune_strobe) begin
      tune_q <= tune;
    end
  end

  // Oscillator
  initial begin
    mclk         = 1'b0;
    mclk_count   = 16'($urandom);
    next_edge_ns = $realtime + $itor(1 + $urandom % 40000) / 1000.0;
    forever begin
      // Every wait runs to the ideal edge time, so the 1 ps rounding of
      // a single delay never accumulates. The delay is never zero, because
      // a half period is at least 20 ns.
      /* verilator lint_off ZERODLY */
      #(next_edge_ns - $realtime);
      /* verilator lint_on ZERODLY */
      mclk           = ~mclk;
      half_period_ns = NOMINAL_PERIOD_NS / (2.0 * (1.0 + ($itor(tune_q) - 8388608.0) * TUNE_STEP));
      next_edge_ns   = next_edge_ns + half_period_ns;
    end
  end

  // Period count
  always @(posedge mclk) begin
    mclk_count <= mclk_count + 16'd1;
  end

  always @(posedge clk) begin
    period_count <= mclk_count ^ (mclk_count >> 1);
  end

endmodule
