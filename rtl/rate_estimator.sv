// ============================================================================
// rate_estimator.sv  Frame timestamps, rate ratios and input positions
// ============================================================================

module rate_estimator (
  input  logic             clk,
  input  logic             rst_n,

  // Soft resets and frame events
  input  logic             soft_rst_conv,
  input  logic [3:0]       soft_rst_rx,
  input  logic [3:0]       frame_event,
  input  logic             wclk_event,
  input  logic             out_frame_event,
  input  logic             hist_ready,
  input  logic [3:0]       slot_break,

  // Registers
  input  logic [15:0]      est_timeout,
  input  logic [15:0]      est_tolerance,

  // Positions for the scheduler
  output logic [3:0][15:0] pos_frame,
  output logic [3:0][15:0] pos_phase,
  output logic [3:0]       port_valid,
  output logic             pos_ready,

  // Frame event timeouts for the history writer
  output logic [3:0]       port_timeout,

  // Filtered periods for read-back and the PLL
  output logic [3:0][23:0] est_period,
  output logic [23:0]      wclk_period,
  output logic [4:0]       ref_settled
);

  localparam int          PORTS            = 4;
  localparam int          STREAMS          = 6;
  localparam int          WCLK_STREAM      = 4;
  localparam int          OUTPUT_STREAM    = 5;
  localparam logic [5:0]  SETTLED_PERIODS  = 6'd16;
  localparam logic [6:0]  VALID_EVENTS     = 7'd66;
  localparam int          CORRECTION_SHIFT = 4;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Local copies of the register file's timeout and tolerance, which stands
  // across the die. A write takes effect one cycle later.
  logic [15:0] timeout_q;
  logic [15:0] tolerance_q;

  always_ff @(posedge clk) begin
    timeout_q   <= est_timeout;
    tolerance_q <= est_tolerance;
  end

  // ==========================================================================
  // Frame event timing
  // ==========================================================================

  // Streams 0 to 3 are the receive ports, 4 the word clock and 5 the output.
  // Every event is timed by the core cycles since the previous event of its
  // stream, which the filter below takes as one period. A stream that has
  // been seen and then has no event for EST_TIMEOUT cycles restarts, so its
  // next event only starts the timing again. Ages saturate, because a port
  // may stay stopped for any time.
  logic [STREAMS-1:0]       stream_event;
  logic [STREAMS-1:0]       stream_reset;
  logic [STREAMS-1:0]       stream_timeout;
  logic [STREAMS-1:0]       stream_restart;
  logic [STREAMS-1:0][15:0] age_q;
  logic [STREAMS-1:0][15:0] measured_q;
  logic [STREAMS-1:0]       seen_q;
  logic [STREAMS-1:0]       pending_q;
  logic [STREAMS-1:0]       filter_take;

  assign stream_event = {out_frame_event, wclk_event, frame_event};
  assign stream_reset = {2'b00, soft_rst_rx};

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_timeout[s] = seen_q[s] && (age_q[s] >= timeout_q);
      stream_restart[s] = stream_reset[s] || stream_timeout[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q      <= '0;
      measured_q <= '0;
      seen_q     <= '0;
      pending_q  <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_event[s]) begin
          age_q[s] <= 16'd1;
        end else if (age_q[s] != '1) begin
          age_q[s] <= age_q[s] + 16'd1;
        end

        if (filter_take[s]) begin
          pending_q[s] <= 1'b0;
        end

        if (stream_event[s]) begin
          seen_q[s]     <= !stream_reset[s];
          pending_q[s]  <= seen_q[s] && !stream_restart[s];
          measured_q[s] <= age_q[s];
        end else if (stream_restart[s]) begin
          seen_q[s]    <= 1'b0;
          pending_q[s] <= 1'b0;
        end
      end
    end
  end

  // Frame events since the port last started. Events in the bank clear
  // after a reset are not counted, because the writer drops their frames.
  // An event in the cycle of a timeout is the first of the new run. A slot
  // break comes from the writer after the frame event of the entry that
  // opened its new window, so that frame is the first of the new run.
  logic [PORTS-1:0][6:0] events_q;
  logic [PORTS-1:0]      counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      for (int n = 0; n < PORTS; n++) begin
        if (soft_rst_conv || !hist_ready || soft_rst_rx[n]) begin
          events_q[n] <= '0;
        end else if (stream_timeout[n]) begin
          events_q[n] <= {6'd0, frame_event[n]};
        end else if (slot_break[n]) begin
          events_q[n] <= 7'd1;
        end else if (frame_event[n] && events_q[n] != VALID_EVENTS) begin
          events_q[n] <= events_q[n] + 7'd1;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      counted[n] = (events_q[n] == VALID_EVENTS);
    end
  end

  // ==========================================================================
  // Period filters
  // ==========================================================================

  // One filter datapath serves the streams in turn, lowest pending first,
  // in three stages: select, difference, update. Periods are 16.12 bits of
  // core cycles.
  logic [2:0] take_stream;
  logic       take;

  always_comb begin
    take_stream = '0;
    take        = 1'b0;
    filter_take = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (pending_q[s]) begin
        take_stream = 3'(s);
        take        = 1'b1;
      end
    end
    filter_take[take_stream] = take;
  end

  logic [STREAMS-1:0][27:0] period_q;
  logic [STREAMS-1:0][5:0]  periods_q;
  logic                     select_q;
  logic [2:0]               select_stream_q;
  logic                     update_q;
  logic [2:0]               update_stream_q;
  logic [28:0]              difference_q;
  logic [15:0]              sample_q;
  logic [27:0]              base_q;
  logic [2:0]               shift_q;

  // Filter gain 2^-shift: the first period loads the filter, then the gain
  // falls as 1/n down to 1/64, so a new stream settles as a running mean.
  logic [5:0] select_periods;
  logic [2:0] select_shift;

  always_comb begin
    select_periods = periods_q[select_stream_q];
    select_shift   = 3'd6;
    for (int b = 5; b >= 0; b--) begin
      if (select_periods < (6'd1 << b)) begin
        select_shift = 3'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q        <= 1'b0;
      select_stream_q <= '0;
      update_q        <= 1'b0;
      update_stream_q <= '0;
      difference_q    <= '0;
      sample_q        <= '0;
      base_q          <= '0;
      shift_q         <= '0;
    end else begin
      select_q        <= take;
      select_stream_q <= take_stream;
      update_q        <= select_q;
      update_stream_q <= select_stream_q;
      difference_q    <= {1'b0, measured_q[select_stream_q], 12'd0} - {1'b0, period_q[select_stream_q]};
      sample_q        <= measured_q[select_stream_q];
      base_q          <= period_q[select_stream_q];
      shift_q         <= select_shift;
    end
  end

  // A period more than 64 cycles off the filter is dropped and restarts the
  // count, so the filter takes the next period whole. The filtered period
  // stands meanwhile, so one early or late frame never reaches the ratio.
  // The step is rounded, since a floor would bias the period low by 1/128
  // cycle.
  logic        outlier;
  logic [28:0] step;
  logic        step_round;
  logic [27:0] filtered;

  always_comb begin
    outlier    = difference_q[28:18] != {11{difference_q[28]}};
    step       = $signed(difference_q) >>> shift_q;
    step_round = 1'b0;
    if (shift_q != 3'd0) begin
      step_round = difference_q[5'(shift_q) - 5'd1];
    end
    filtered = 28'({1'b0, base_q} + step + {28'd0, step_round});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q  <= '0;
      periods_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_restart[s]) begin
          periods_q[s] <= '0;
        end else if (update_q && update_stream_q == 3'(s)) begin
          if (outlier && periods_q[s] != '0) begin
            periods_q[s] <= '0;
          end else begin
            period_q[s] <= filtered;
            if (periods_q[s] != '1) begin
              periods_q[s] <= periods_q[s] + 6'd1;
            end
          end
        end
      end
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_est_period
    assign est_period[n] = period_q[n][27:4];
  end

  for (genvar s = 0; s <= WCLK_STREAM; s++) begin : g_settled
    assign ref_settled[s] = periods_q[s] >= SETTLED_PERIODS;
  end

  assign wclk_period = period_q[WCLK_STREAM][27:4];

  // ==========================================================================
  // Frame indices and output frame snapshot
  // ==========================================================================

  // One count per frame event, reset by rst_n alone like the writer's count.
  // It is held one below the frame number, the highest integer position
  // that the next frame event allows.
  logic [PORTS-1:0][15:0] frame_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index_q <= '1;
    end else begin
      for (int n = 0; n < PORTS; n++) begin
        if (frame_event[n]) begin
          frame_index_q[n] <= frame_index_q[n] + 16'd1;
        end
      end
    end
  end

  // Age of the last input frame at the output frame event, and whether the
  // port was running then. The engine reaches every port well within one
  // input frame, so at most one frame event can have moved the index on
  // since then.
  logic [PORTS-1:0][15:0] snap_age_q;
  logic [PORTS-1:0]       snap_running_q;
  logic [PORTS-1:0]       moved_q;
  logic [PORTS-1:0]       arrived_q;
  logic                   publish_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_age_q     <= '0;
      snap_running_q <= '0;
      moved_q        <= '0;
      arrived_q      <= '0;
      publish_q      <= 1'b0;
    end else begin
      publish_q <= out_frame_event & ~soft_rst_conv;
      if (out_frame_event) begin
        snap_age_q     <= age_q[PORTS-1:0];
        snap_running_q <= seen_q[PORTS-1:0];
        arrived_q      <= moved_q | frame_event;
        moved_q        <= frame_event;
      end else begin
        moved_q <= moved_q | frame_event;
      end
    end
  end

  // ==========================================================================
  // Position engine
  // ==========================================================================

  // After each output frame one engine works through the ports: ratio and
  // frame fraction from a shared divider, then the target position, its
  // error, the position for the next output frame and its limit. Positions
  // are 16.20 bits, of which the scheduler takes 16.16. Position sums take
  // two cycles, fraction first.
  localparam int FRACTION = 20;
  localparam int POSITION = 16 + FRACTION;
  localparam int QUOTIENT = 4 + FRACTION;
  localparam int STEP     = 6 + FRACTION;

  // The target lags the last frame event by two frames and 1/64 frame. The
  // fraction keeps a position that moves into a new frame that long behind
  // the frame event that it needs, so a publication waits on a late event
  // only.
  localparam logic [POSITION-1:0] TARGET_LAG = (POSITION'(1) << FRACTION) + (POSITION'(1) << (FRACTION - 6));

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_SETUP,
    ENGINE_RATIO,
    ENGINE_FRACTION,
    ENGINE_TARGET,
    ENGINE_ERROR_LOW,
    ENGINE_ERROR_HIGH,
    ENGINE_STEP,
    ENGINE_NEXT_LOW,
    ENGINE_NEXT_HIGH
  } engine_state_t;

  engine_state_t                  state_q;
  logic [1:0]                     port_q;
  logic [4:0]                     iteration_q;
  logic [PORTS-1:0]               next_valid_q;
  logic [PORTS-1:0]               valid_q;
  logic [27:0]                    divisor_q;
  logic [27:0]                    remainder_q;
  logic [QUOTIENT-1:0]            quotient_q;
  logic [QUOTIENT-1:0]            ratio_q;
  logic                           overflow_q;
  logic                           late_q;
  logic [POSITION-1:0]            target_q;
  logic [POSITION-1:0]            error_q;
  logic [STEP-1:0]                step_q;
  logic                           restart_q;
  logic [PORTS-1:0]               tracking_q;
  logic [FRACTION-1:0]            low_q;
  logic                           carry_q;
  logic [PORTS-1:0][POSITION-1:0] position_q;
  logic [PORTS-1:0][POSITION-1:0] next_position_q;
  logic [PORTS-1:0]               need_event_q;

  // Restoring divider step, quotient = dividend * 2^20 / divisor
  logic [28:0] partial;
  logic [28:0] trial;

  assign partial = {remainder_q, quotient_q[QUOTIENT-1]};
  assign trial   = partial - {1'b0, divisor_q};

  // Current port
  logic [27:0]         port_period;
  logic [15:0]         port_age;
  logic [15:0]         port_limit;
  logic [POSITION-1:0] port_position;
  logic                port_settled;

  assign port_period   = period_q[port_q];
  assign port_age      = snap_age_q[port_q];
  assign port_limit    = frame_index_q[port_q] - {15'd0, moved_q[port_q]};
  assign port_position = position_q[port_q];
  assign port_settled  = (periods_q[port_q] >= SETTLED_PERIODS) && (periods_q[OUTPUT_STREAM] >= SETTLED_PERIODS);

  // Position adder
  logic [POSITION-1:0] operand_a;
  logic [POSITION-1:0] operand_b;
  logic                carry_in;
  logic [FRACTION:0]   sum_low;
  logic [15:0]         sum_high;

  always_comb begin
    if (state_q == ENGINE_ERROR_LOW || state_q == ENGINE_ERROR_HIGH) begin
      operand_a = target_q;
      operand_b = ~port_position;
      carry_in  = 1'b1;
    end else begin
      operand_a = restart_q ? target_q : port_position;
      operand_b = POSITION'($signed(step_q));
      carry_in  = 1'b0;
    end
    sum_low  = {1'b0, operand_a[FRACTION-1:0]} + {1'b0, operand_b[FRACTION-1:0]} + {{FRACTION{1'b0}}, carry_in};
    sum_high = operand_a[POSITION-1:FRACTION] + operand_b[POSITION-1:FRACTION] + {15'd0, carry_q};
  end

  // Correction step. A port that is not tracking yet is placed on its
  // target, and a tracking port half a frame or more behind it restarts
  // from the target plus its ratio. A tracking port ahead of its target is
  // only slowed, never stepped back. A port that was not running at the
  // output frame event, or whose ratio or fraction overflowed, coasts by
  // its ratio alone, or by one frame while it has no period.
  localparam logic [QUOTIENT-1:0] ONE_FRAME = QUOTIENT'(1) << FRACTION;

  logic                error_large;
  logic                coast;
  logic                restart;
  logic                hold;
  logic [QUOTIENT-1:0] coast_ratio;

  assign error_large = error_q[POSITION-1:FRACTION-1] != {(16 + 1){error_q[POSITION-1]}};
  assign coast       = !snap_running_q[port_q] || overflow_q || late_q;
  assign restart     = !coast && (!tracking_q[port_q] || (error_large && !error_q[POSITION-1]));
  assign coast_ratio = overflow_q ? ONE_FRAME : ratio_q;

  // A coasting port stops once it is 2^14 frames ahead of its target, so
  // that it never wraps round into the frames stored before it stopped.
  assign hold = error_q[POSITION-1:POSITION-2] == 2'b10;

  // Frame fraction, held below one frame while the next event is overdue
  logic [FRACTION-1:0] fraction_held;

  assign fraction_held = (quotient_q[QUOTIENT-1:FRACTION] != '0) ? '1 : quotient_q[FRACTION-1:0];

  logic [STEP-1:0] correction;

  assign correction = STEP'($signed(error_q) >>> CORRECTION_SHIFT) + {2'd0, ratio_q};

  // Frames of the new position beyond port_limit
  logic [15:0] beyond_limit;

  assign beyond_limit = sum_high - port_limit;

  // Period window against the output, kept registered beside the divider
  logic [28:0] spread_q;
  logic        in_window_q;
  logic [28:0] window;

  assign window = {9'd0, tolerance_q, 4'hF};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_q    <= '0;
      in_window_q <= 1'b0;
    end else begin
      spread_q    <= {1'b0, divisor_q} - {1'b0, period_q[OUTPUT_STREAM]};
      in_window_q <= ($signed(spread_q) <= $signed(window)) && ($signed(spread_q) >= -$signed(window));
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= ENGINE_IDLE;
      port_q       <= '0;
      iteration_q  <= '0;
      next_valid_q <= '0;
    end else if (soft_rst_conv) begin
      state_q      <= ENGINE_IDLE;
      port_q       <= '0;
      iteration_q  <= '0;
      next_valid_q <= '0;
    end else begin
      next_valid_q <= next_valid_q & ~soft_rst_rx;
      if (state_q == ENGINE_RATIO || state_q == ENGINE_FRACTION) begin
        iteration_q <= iteration_q - 5'd1;
      end

      case (state_q)
        ENGINE_IDLE: begin
          port_q <= '0;
        end

        ENGINE_SETUP: begin
          iteration_q          <= 5'(QUOTIENT - 1);
          next_valid_q[port_q] <= 1'b0;
          state_q              <= ENGINE_RATIO;
        end

        ENGINE_RATIO: begin
          if (iteration_q == '0) begin
            iteration_q <= 5'(QUOTIENT - 1);
            state_q     <= ENGINE_FRACTION;
          end
        end

        ENGINE_FRACTION: begin
          if (iteration_q == '0) begin
            state_q <= ENGINE_TARGET;
          end
        end

        ENGINE_TARGET: begin
          state_q <= ENGINE_ERROR_LOW;
        end

        ENGINE_ERROR_LOW: begin
          state_q <= ENGINE_ERROR_HIGH;
        end

        ENGINE_ERROR_HIGH: begin
          state_q <= ENGINE_STEP;
        end

        ENGINE_STEP: begin
          state_q <= ENGINE_NEXT_LOW;
        end

        ENGINE_NEXT_LOW: begin
          state_q <= ENGINE_NEXT_HIGH;
        end

        ENGINE_NEXT_HIGH: begin
          next_valid_q[port_q] <= port_settled && in_window_q && !overflow_q && !late_q
                                  && counted[port_q] && !soft_rst_rx[port_q];
          port_q               <= port_q + 2'd1;
          if (port_q == 2'(PORTS - 1)) begin
            state_q <= ENGINE_IDLE;
          end else begin
            state_q <= ENGINE_SETUP;
          end
        end

        default: begin
          state_q <= ENGINE_IDLE;
        end
      endcase

      // A new output frame restarts the engine
      if (publish_q) begin
        port_q  <= '0;
        state_q <= ENGINE_SETUP;
      end
    end
  end

  // Datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q       <= '0;
      remainder_q     <= '0;
      quotient_q      <= '0;
      ratio_q         <= '0;
      overflow_q      <= 1'b0;
      late_q          <= 1'b0;
      target_q        <= '0;
      error_q         <= '0;
      step_q          <= '0;
      restart_q       <= 1'b0;
      low_q           <= '0;
      carry_q         <= 1'b0;
      next_position_q <= '0;
      need_event_q    <= '0;
    end else if (soft_rst_conv) begin
      need_event_q <= '0;
    end else begin
      case (state_q)
        // Ratio of the output period to the input period
        ENGINE_SETUP: begin
          divisor_q   <= port_period;
          remainder_q <= {4'd0, period_q[OUTPUT_STREAM][27:4]};
          quotient_q  <= {period_q[OUTPUT_STREAM][3:0], {FRACTION{1'b0}}};
          overflow_q  <= {4'd0, period_q[OUTPUT_STREAM][27:4]} >= port_period;
        end

        ENGINE_RATIO, ENGINE_FRACTION: begin
          if (trial[28]) begin
            remainder_q <= partial[27:0];
            quotient_q  <= {quotient_q[QUOTIENT-2:0], 1'b0};
          end else begin
            remainder_q <= trial[27:0];
            quotient_q  <= {quotient_q[QUOTIENT-2:0], 1'b1};
          end

          // Then the fraction of the input frame elapsed at the output
          // frame event
          if (state_q == ENGINE_RATIO && iteration_q == '0) begin
            ratio_q     <= {quotient_q[QUOTIENT-2:0], ~trial[28]};
            remainder_q <= {4'd0, port_age, 8'd0};
            quotient_q  <= '0;
            late_q      <= {4'd0, port_age, 8'd0} >= divisor_q;
          end
        end

        ENGINE_TARGET: begin
          target_q <= {port_limit, fraction_held} - TARGET_LAG;
        end

        ENGINE_ERROR_LOW: begin
          low_q   <= sum_low[FRACTION-1:0];
          carry_q <= sum_low[FRACTION];
        end

        ENGINE_ERROR_HIGH: begin
          error_q <= {sum_high, low_q};
        end

        ENGINE_STEP: begin
          restart_q <= restart;
          if (coast) begin
            step_q <= hold ? '0 : {2'd0, coast_ratio};
          end else if (restart) begin
            step_q <= tracking_q[port_q] ? {2'd0, ratio_q} : '0;
          end else begin
            step_q <= correction[STEP-1] ? '0 : correction;
          end
        end

        ENGINE_NEXT_LOW: begin
          low_q   <= sum_low[FRACTION-1:0];
          carry_q <= sum_low[FRACTION];
        end

        // A running port's position may move into frame port_limit only
        // once the next frame event has arrived, and no further
        ENGINE_NEXT_HIGH: begin
          need_event_q[port_q] <= snap_running_q[port_q] && !beyond_limit[15];
          if (snap_running_q[port_q] && !beyond_limit[15] && beyond_limit != 16'd0) begin
            next_position_q[port_q] <= {port_limit, {FRACTION{1'b1}}};
          end else begin
            next_position_q[port_q] <= {sum_high, low_q};
          end
        end

        default: begin
          restart_q <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Publication
  // ==========================================================================

  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      ready_q <= 1'b0;
    end else if (soft_rst_conv) begin
      valid_q <= '0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= publish_q;
      valid_q <= valid_q & ~soft_rst_rx;
      // A port whose count restarts after the engine has passed it, at a
      // timeout or a slot break, is removed here and not one frame later
      if (publish_q) begin
        valid_q <= next_valid_q & seen_q[PORTS-1:0] & counted & ~soft_rst_rx;
      end
    end
  end

  // A running port's position that needs a frame event which has not
  // arrived stands still. A port that has stopped since goes on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
    end else if (publish_q) begin
      for (int n = 0; n < PORTS; n++) begin
        if (!need_event_q[n] || arrived_q[n] || !seen_q[n]) begin
          position_q[n] <= next_position_q[n];
        end
      end
    end
  end

  // A port tracks its target from the first position taken from it until
  // it stops, so a port that starts again is placed afresh
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_q <= '0;
    end else if (soft_rst_conv) begin
      tracking_q <= '0;
    end else begin
      for (int n = 0; n < PORTS; n++) begin
        if (stream_restart[n]) begin
          tracking_q[n] <= 1'b0;
        end else if (state_q == ENGINE_NEXT_HIGH && port_q == 2'(n)) begin
          tracking_q[n] <= snap_running_q[n] && !overflow_q;
        end
      end
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_position
    assign pos_frame[n] = position_q[n][POSITION-1:FRACTION];
    assign pos_phase[n] = position_q[n][FRACTION-1:FRACTION-16];
  end

  // A receive soft reset removes its port in the cycle it is written
  assign port_valid   = valid_q & ~soft_rst_rx;
  assign pos_ready    = ready_q;
  assign port_timeout = stream_timeout[PORTS-1:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The engine needs about 250 cycles, far less than an output frame
  engine_done_in_frame: assert property (
    @(posedge clk)
    !publish_q || state_q == ENGINE_IDLE
  );

endmodule
