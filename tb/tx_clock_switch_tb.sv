// ============================================================================
// tx_clock_switch_tb.sv  Transmit bit clock pulses across divider changes
// ============================================================================

`timescale 1ns / 1ps

module tx_clock_switch_tb;

  localparam real MCLK_PERIOD_NS = 40.69;
  localparam real MIN_PULSE_NS   = MCLK_PERIOD_NS / 2.0;
  // Times are kept to 1 ps, so a half period may read 1 ps short
  localparam real RESOLUTION_NS  = 0.001;
  localparam int  ROUNDS         = 40;
  localparam int  HOLD_MIN       = 12;
  localparam int  HOLD_SPAN      = 29;
  localparam int  SIGNALS        = 5;
  localparam int  KINDS          = 5;

  // Settings in the order applied from divider 0, so that every change
  // below occurs once per round: 0 to 1, 1 to 0, 0 to 2, 2 to 0, 0 to 1,
  // 1 to 2, 2 to 0
  localparam int STEPS = 7;

  function automatic int next_setting(input int step);
    case (step)
      0: return 1;
      1: return 0;
      2: return 2;
      3: return 0;
      4: return 1;
      5: return 2;
      default: return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Transmit clocking
  // --------------------------------------------------------------------------

  logic       mclk;
  logic       rst_n;
  logic [1:0] divider;
  wire        bclk;
  wire  [3:0] tx_bclk;

  tx_clock dut (
    .mclk           (mclk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .divider        (divider),
    .soft_rst       (1'b0),
    .ring_read_data (32'd0),
    .bclk           (bclk),
    .tx_bclk        (tx_bclk)
  );

  initial begin
    mclk = 1'b0;
    forever #(MCLK_PERIOD_NS / 2.0) mclk = ~mclk;
  end

  // --------------------------------------------------------------------------
  // Pulse widths
  // --------------------------------------------------------------------------

  // Signals: tx_bclk[0] to tx_bclk[3], then bclk
  bit      checking                 = 1'b0;
  int      switches                 = 0;
  int      kind_switches [KINDS];
  int      current_kind             = -1;
  realtime switch_time              = 0.0;
  int      short_count [SIGNALS][KINDS];
  int      short_total              = 0;
  int      edges [SIGNALS];
  realtime shortest [SIGNALS];
  string   first_short [SIGNALS];
  logic    level [SIGNALS];
  realtime last_change [SIGNALS];
  int      counted [SIGNALS];

  function automatic string signal_name(input int index);
    if (index < 4) return $sformatf("tx_bclk[%0d]", index);
    return "bclk";
  endfunction

  function automatic string level_name(input logic value);
    if (value === 1'b1) return "high";
    if (value === 1'b0) return "low";
    return "unknown";
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "0 to 1";
      1: return "1 to 0";
      2: return "0 to 2";
      3: return "2 to 0";
      4: return "1 to 2";
      default: return "none";
    endcase
  endfunction

  function automatic int kind_of(input int from, input int to);
    if (from == 0 && to == 1) return 0;
    if (from == 1 && to == 0) return 1;
    if (from == 0 && to == 2) return 2;
    if (from == 2 && to == 0) return 3;
    if (from == 1 && to == 2) return 4;
    return -1;
  endfunction

  // A pulse is the time between two changes of the signal. In a zero-delay
  // run a runt shows as two changes at one time, each in its own delta
  // cycle, so every change is seen.
  function automatic void score(input int index, input logic value);
    realtime width;
    width = $realtime - last_change[index];
    if (checking && value !== level[index]) begin
      edges[index]++;
      if (width < shortest[index]) shortest[index] = width;
      if (width < MIN_PULSE_NS - RESOLUTION_NS) begin
        short_total++;
        if (current_kind >= 0 && counted[index] != switches) short_count[index][current_kind]++;
        counted[index] = switches;
        if (first_short[index] == "") begin
          first_short[index] = $sformatf("%s pulse of %0.3f ns ending at %0.3f ns, %0.3f ns after the change %s",
                                         level_name(level[index]), width, $realtime,
                                         $realtime - switch_time, kind_name(current_kind));
        end
      end
    end
    level[index]       = value;
    last_change[index] = $realtime;
  endfunction

  always @(tx_bclk[0]) score(0, tx_bclk[0]);
  always @(tx_bclk[1]) score(1, tx_bclk[1]);
  always @(tx_bclk[2]) score(2, tx_bclk[2]);
  always @(tx_bclk[3]) score(3, tx_bclk[3]);
  always @(bclk) score(4, bclk);

  // --------------------------------------------------------------------------
  // Divider changes
  // --------------------------------------------------------------------------

  // The divider is a core-domain level, so each change lands at a random
  // time against MCLK, and a random hold moves the divided counter's phase
  // from one change to the next.
  initial begin : run
    int    seed;
    int    previous;
    int    setting;
    int    failed;
    string counts;

    seed   = 1;
    previous = 0;
    failed = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < SIGNALS; s++) begin
      shortest[s]    = 1.0e9;
      first_short[s] = "";
      level[s]       = 1'bx;
      last_change[s] = 0.0;
      edges[s]       = 0;
      counted[s]     = 0;
      for (int k = 0; k < KINDS; k++) short_count[s][k] = 0;
    end
    for (int k = 0; k < KINDS; k++) begin
      kind_switches[k] = 0;
    end

    divider = 2'd0;
    rst_n   = 1'b0;
    #(3.3 * MCLK_PERIOD_NS);
    rst_n = 1'b1;
    repeat (HOLD_MIN) @(posedge mclk);
    #1.0;
    checking = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int i = 0; i < STEPS; i++) begin
        setting = next_setting(i);
        #(MCLK_PERIOD_NS * ($urandom % 1000) / 1000.0);
        current_kind = kind_of(previous, setting);
        switch_time  = $realtime;
        divider      = setting[1:0];
        switches++;
        kind_switches[current_kind]++;
        repeat (HOLD_MIN + $urandom % HOLD_SPAN) @(posedge mclk);
        previous = setting;
      end
    end
    repeat (HOLD_MIN) @(posedge mclk);

    // Verdict
    $display("%0d divider changes, MCLK %0.2f ns, pulses of at least %0.3f ns required", switches,
             MCLK_PERIOD_NS, MIN_PULSE_NS);
    for (int s = 0; s < SIGNALS; s++) begin
      counts = "";
      for (int k = 0; k < KINDS; k++) begin
        counts = {counts, $sformatf(", %0d of %0d changes %s", short_count[s][k], kind_switches[k], kind_name(k))};
      end
      $display("signal %-10s %0d edges, shortest pulse %0.3f ns, changes with a short pulse%s", signal_name(s), edges[s],
               shortest[s], counts);
      if (edges[s] < HOLD_MIN * switches / 2) begin
        $display("CLOCK SWITCH FAIL: %s changed only %0d times", signal_name(s), edges[s]);
        failed = 1;
      end
      if (first_short[s] != "") begin
        $display("CLOCK SWITCH FAIL: %s: first short pulse: %s", signal_name(s), first_short[s]);
        failed = 1;
      end
    end
    if (failed || short_total > 0) begin
      $display("CLOCK SWITCH FAIL: %0d pulses shorter than %0.3f ns", short_total, MIN_PULSE_NS);
    end else begin
      $display("CLOCK SWITCH PASS");
    end
    $finish;
  end

endmodule
