// ============================================================================
// reg_file.sv  Register map behind the register ring
// ============================================================================

module reg_file #(
  parameter logic [4:0]  PLL_PROP_SHIFT_RESET     = 5'd20,
  parameter logic [4:0]  PLL_INT_SHIFT_RESET      = 5'd15,
  parameter logic [7:0]  PLL_LOCK_THRESHOLD_RESET = 8'd2,
  parameter logic [7:0]  PLL_LOCK_COUNT_RESET     = 8'd32,
  parameter logic [15:0] EST_TIMEOUT_RESET        = 16'd1800,
  parameter logic [15:0] EST_TOLERANCE_RESET      = 16'd322
) (
  input  logic         clk,
  input  logic         rst_n,

  // Ring requests, launched on the ring clock
  input  logic         req_toggle,
  input  logic [1:0]   req_op,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         timeout_toggle,
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,

  // Soft resets and control
  output logic [3:0]   soft_rst_rx,
  output logic         soft_rst_tx,
  output logic         soft_rst_conv,
  output logic         soft_rst_pll,
  output logic         run,
  output logic [1:0]   tx_divider,

  // PLL registers
  output logic [14:0]  pll_priority,
  output logic [23:0]  pll_nominal,
  output logic [15:0]  pll_tolerance,
  output logic [4:0]   pll_prop_shift,
  output logic [4:0]   pll_int_shift,
  output logic [7:0]   pll_lock_threshold,
  output logic [7:0]   pll_lock_count,

  // Estimator registers
  output logic [15:0]  est_timeout,
  output logic [15:0]  est_tolerance,

  // Slot registers, slot s in field s
  output logic [159:0] slot_primary,
  output logic [159:0] slot_backup,
  output logic [287:0] slot_length,

  // Coefficient write to the lanes
  output logic         coef_we,
  output logic [8:0]   coef_addr,
  output logic [31:0]  coef_wdata,
  input  logic         lanes_busy,

  // Status and read-back
  input  logic [3:0]   port_valid,
  input  logic [4:0]   ref_valid,
  input  logic [2:0]   ref_select,
  input  logic         pll_lock,
  input  logic         pll_holdover,
  input  logic         pll_alarm,
  input  logic [23:0]  pll_tune,
  input  logic [15:0]  pll_phase,
  input  logic [95:0]  est_period,
  input  logic [31:0]  load_samples,
  input  logic [31:0]  load_cycles,
  input  logic [31:0]  frames,

  // Error events
  input  logic [3:0]   rx_overflow
);

  localparam logic [31:0] CHIP_ID = 32'h4853_4101;

  localparam logic [1:0] OP_NOP   = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  localparam logic [14:0] PRIORITY_RESET  = 15'h3444;
  localparam logic [23:0] NOMINAL_RESET   = 24'd306667;
  localparam logic [15:0] TOLERANCE_RESET = 16'd583;

  localparam logic [8:0] LENGTH_MIN = 9'd16;
  localparam logic [8:0] LENGTH_MAX = 9'd256;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic req_toggle_core;
  logic timeout_toggle_core;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_toggle_core)
  );

  sync_2ff #(.WIDTH(1)) u_timeout_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (timeout_toggle),
    .q     (timeout_toggle_core)
  );

  // The ring holds op, address and data while its toggle is unanswered
  logic        req_seen_q;
  logic        timeout_seen_q;
  logic        access_q;
  logic [1:0]  op_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ring_timeout;

  assign ring_timeout = (timeout_toggle_core != timeout_seen_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q     <= 1'b0;
      timeout_seen_q <= 1'b0;
      access_q       <= 1'b0;
      op_q           <= '0;
      addr_q         <= '0;
      wdata_q        <= '0;
    end else begin
      req_seen_q     <= req_toggle_core;
      timeout_seen_q <= timeout_toggle_core;
      access_q       <= (req_toggle_core != req_seen_q);
      if (req_toggle_core != req_seen_q) begin
        op_q    <= req_op;
        addr_q  <= req_addr;
        wdata_q <= req_wdata;
      end
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic hit_id;
  logic hit_reset;
  logic hit_control;
  logic hit_error;
  logic hit_status;
  logic hit_load_samples;
  logic hit_load_cycles;
  logic hit_frames;
  logic hit_pll_priority;
  logic hit_pll_nominal;
  logic hit_pll_tolerance;
  logic hit_pll_gains;
  logic hit_pll_tune;
  logic hit_pll_phase;
  logic hit_pll_lock;
  logic hit_est_timeout;
  logic hit_est_tolerance;
  logic hit_est_period;
  logic hit_slot;
  logic hit_coef;

  assign hit_id            = (addr_q == 12'h000);
  assign hit_reset         = (addr_q == 12'h001);
  assign hit_control       = (addr_q == 12'h002);
  assign hit_error         = (addr_q == 12'h003);
  assign hit_status        = (addr_q == 12'h004);
  assign hit_load_samples  = (addr_q == 12'h005);
  assign hit_load_cycles   = (addr_q == 12'h006);
  assign hit_frames        = (addr_q == 12'h007);
  assign hit_pll_priority  = (addr_q == 12'h010);
  assign hit_pll_nominal   = (addr_q == 12'h011);
  assign hit_pll_tolerance = (addr_q == 12'h012);
  assign hit_pll_gains     = (addr_q == 12'h013);
  assign hit_pll_tune      = (addr_q == 12'h014);
  assign hit_pll_phase     = (addr_q == 12'h015);
  assign hit_pll_lock      = (addr_q == 12'h016);
  assign hit_est_timeout   = (addr_q == 12'h020);
  assign hit_est_tolerance = (addr_q == 12'h021);
  assign hit_est_period    = (addr_q[11:2] == 10'h009);
  assign hit_slot          = (addr_q[11:5] == 7'b0000_010);
  assign hit_coef          = (addr_q[11:9] == 3'b001);

  // Access classes
  logic writable;
  logic readable;
  logic domain_pll;
  logic domain_conv;
  logic domain_tx;

  assign writable = hit_reset || hit_control || hit_error
                 || hit_pll_priority || hit_pll_nominal || hit_pll_tolerance
                 || hit_pll_gains || hit_pll_lock
                 || hit_est_timeout || hit_est_tolerance
                 || hit_slot || hit_coef;

  assign readable = hit_id || hit_reset || hit_control || hit_error || hit_status
                 || hit_load_samples || hit_load_cycles || hit_frames
                 || hit_pll_priority || hit_pll_nominal || hit_pll_tolerance
                 || hit_pll_gains || hit_pll_tune || hit_pll_phase || hit_pll_lock
                 || hit_est_timeout || hit_est_tolerance || hit_est_period
                 || hit_slot;

  assign domain_pll  = hit_pll_priority || hit_pll_nominal || hit_pll_tolerance
                    || hit_pll_gains || hit_pll_lock;
  assign domain_conv = hit_control || hit_est_timeout || hit_est_tolerance
                    || hit_slot || hit_coef;
  assign domain_tx   = hit_control;

  // Refusal rules, in order of precedence
  logic is_write;
  logic is_read;
  logic bad_access;
  logic in_reset;
  logic refused_reset;
  logic refused_run;
  logic write_done;

  assign is_write      = (op_q == OP_WRITE);
  assign is_read       = (op_q == OP_READ);
  assign bad_access    = (!is_write && !is_read && (op_q != OP_NOP))
                      || (is_write && !writable)
                      || (is_read && !readable);
  assign in_reset      = (domain_pll && soft_rst_pll)
                      || (domain_conv && soft_rst_conv)
                      || (domain_tx && soft_rst_tx);
  assign refused_reset = is_write && !bad_access && in_reset;
  assign refused_run   = is_write && !bad_access && !in_reset && hit_coef && (run || lanes_busy);
  assign write_done    = access_q && is_write && !bad_access && !in_reset && !refused_run;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [6:0]  reset_q;
  logic        run_q;
  logic [1:0]  divider_q;
  logic [7:0]  error_q;
  logic [14:0] priority_q;
  logic [23:0] nominal_q;
  logic [15:0] tolerance_q;
  logic [4:0]  prop_shift_q;
  logic [4:0]  int_shift_q;
  logic [7:0]  lock_threshold_q;
  logic [7:0]  lock_count_q;
  logic [15:0] timeout_q;
  logic [15:0] est_tolerance_q;

  // Error events set the sticky bits. A clear and a new event in the same
  // cycle leave the bit set.
  logic [7:0] error_set;
  logic [7:0] error_clear;

  assign error_set[0]   = access_q && refused_reset;
  assign error_set[1]   = access_q && refused_run;
  assign error_set[2]   = access_q && bad_access;
  assign error_set[3]   = ring_timeout;
  assign error_set[7:4] = rx_overflow;
  assign error_clear    = (write_done && hit_error) ? wdata_q[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q          <= '0;
      run_q            <= 1'b0;
      divider_q        <= '0;
      error_q          <= '0;
      priority_q       <= PRIORITY_RESET;
      nominal_q        <= NOMINAL_RESET;
      tolerance_q      <= TOLERANCE_RESET;
      prop_shift_q     <= PLL_PROP_SHIFT_RESET;
      int_shift_q      <= PLL_INT_SHIFT_RESET;
      lock_threshold_q <= PLL_LOCK_THRESHOLD_RESET;
      lock_count_q     <= PLL_LOCK_COUNT_RESET;
      timeout_q        <= EST_TIMEOUT_RESET;
      est_tolerance_q  <= EST_TOLERANCE_RESET;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
      if (write_done && hit_reset) begin
        reset_q <= wdata_q[6:0];
      end
      if (write_done && hit_control) begin
        run_q     <= wdata_q[0];
        divider_q <= wdata_q[2:1];
      end
      if (write_done && hit_pll_priority) begin
        priority_q <= wdata_q[14:0];
      end
      if (write_done && hit_pll_nominal) begin
        nominal_q <= wdata_q[23:0];
      end
      if (write_done && hit_pll_tolerance) begin
        tolerance_q <= wdata_q[15:0];
      end
      if (write_done && hit_pll_gains) begin
        prop_shift_q <= wdata_q[4:0];
        int_shift_q  <= wdata_q[12:8];
      end
      if (write_done && hit_pll_lock) begin
        lock_threshold_q <= wdata_q[7:0];
        lock_count_q     <= wdata_q[15:8];
      end
      if (write_done && hit_est_timeout) begin
        timeout_q <= wdata_q[15:0];
      end
      if (write_done && hit_est_tolerance) begin
        est_tolerance_q <= wdata_q[15:0];
      end
    end
  end

  // Slot table
  logic [4:0] primary_q [32];
  logic [4:0] backup_q [32];
  logic [8:0] length_q [32];
  logic [8:0] length_written;

  always_comb begin
    if (wdata_q[24:16] < LENGTH_MIN) begin
      length_written = LENGTH_MIN;
    end else if (wdata_q[24:16] > LENGTH_MAX) begin
      length_written = LENGTH_MAX;
    end else begin
      length_written = wdata_q[24:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 32; slot++) begin
        primary_q[slot] <= 5'(slot);
        backup_q[slot]  <= 5'(slot);
        length_q[slot]  <= LENGTH_MAX;
      end
    end else if (write_done && hit_slot) begin
      primary_q[addr_q[4:0]] <= wdata_q[4:0];
      backup_q[addr_q[4:0]]  <= wdata_q[12:8];
      length_q[addr_q[4:0]]  <= length_written;
    end
  end

  // Coefficient write pulse
  logic        coef_we_q;
  logic [8:0]  coef_addr_q;
  logic [31:0] coef_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_we_q    <= 1'b0;
      coef_addr_q  <= '0;
      coef_wdata_q <= '0;
    end else begin
      coef_we_q <= write_done && hit_coef;
      if (write_done && hit_coef) begin
        coef_addr_q  <= addr_q[8:0];
        coef_wdata_q <= wdata_q;
      end
    end
  end

  // ==========================================================================
  // Read data and answer
  // ==========================================================================

  logic [31:0] slot_word;
  logic [31:0] status_word;
  logic [23:0] est_period_word;

  assign est_period_word = est_period[24*addr_q[1:0] +: 24];

  assign slot_word = {7'd0, length_q[addr_q[4:0]], 3'd0, backup_q[addr_q[4:0]],
                      3'd0, primary_q[addr_q[4:0]]};

  assign status_word = {16'd0, run_q, ref_select, pll_alarm, pll_holdover, pll_lock,
                        ref_valid, port_valid};

  // The read data takes two cycles. The first selects within three groups
  // and registers each, the second merges the groups. The sources lie all
  // over the die, and one cycle did not reach them all. The acknowledge
  // toggle still flips in the first cycle, because the ring allows 8 of its
  // cycles for the whole access, and in test mode the ring runs on the core
  // clock. The data follows one core cycle later, while the toggle is still
  // in the ring's synchronizer.
  logic [31:0] control_word;
  logic [31:0] unit_word;

  // Hits are exclusive, so the sources are merged as AND-OR trees
  assign control_word = ({32{hit_id}}            & CHIP_ID)
                      | ({32{hit_reset}}         & {25'd0, reset_q})
                      | ({32{hit_control}}       & {29'd0, divider_q, run_q})
                      | ({32{hit_error}}         & {24'd0, error_q})
                      | ({32{hit_pll_priority}}  & {17'd0, priority_q})
                      | ({32{hit_pll_nominal}}   & {8'd0, nominal_q})
                      | ({32{hit_pll_tolerance}} & {16'd0, tolerance_q})
                      | ({32{hit_pll_gains}}     & {19'd0, int_shift_q, 3'd0, prop_shift_q})
                      | ({32{hit_pll_lock}}      & {16'd0, lock_count_q, lock_threshold_q})
                      | ({32{hit_est_timeout}}   & {16'd0, timeout_q})
                      | ({32{hit_est_tolerance}} & {16'd0, est_tolerance_q});

  assign unit_word = ({32{hit_status}}        & status_word)
                   | ({32{hit_load_samples}}  & load_samples)
                   | ({32{hit_load_cycles}}   & load_cycles)
                   | ({32{hit_frames}}        & frames)
                   | ({32{hit_pll_tune}}      & {8'd0, pll_tune})
                   | ({32{hit_pll_phase}}     & {{16{pll_phase[15]}}, pll_phase})
                   | ({32{hit_est_period}}    & {8'd0, est_period_word});

  // Group registers
  logic        read_valid_q;
  logic        read_ok_q;
  logic [31:0] control_word_q;
  logic [31:0] unit_word_q;
  logic [31:0] slot_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q   <= 1'b0;
      read_ok_q      <= 1'b0;
      control_word_q <= '0;
      unit_word_q    <= '0;
      slot_word_q    <= '0;
    end else begin
      read_valid_q <= access_q;
      if (access_q) begin
        read_ok_q      <= is_read && !bad_access;
        control_word_q <= control_word;
        unit_word_q    <= unit_word;
        slot_word_q    <= {32{hit_slot}} & slot_word;
      end
    end
  end

  // Answer. The ring issues the next request only after it has seen the
  // toggle, so the answer stays until then.
  logic        ack_toggle_q;
  logic [31:0] ack_rdata_q;
  logic        ack_err_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle_q <= 1'b0;
      ack_err_q    <= 1'b0;
    end else if (access_q) begin
      ack_toggle_q <= !ack_toggle_q;
      ack_err_q    <= bad_access || refused_reset || refused_run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata_q <= '0;
    end else if (read_valid_q) begin
      ack_rdata_q <= read_ok_q ? (control_word_q | unit_word_q | slot_word_q) : 32'd0;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ack_toggle = ack_toggle_q;
  assign ack_rdata  = ack_rdata_q;
  assign ack_err    = ack_err_q;

  assign soft_rst_rx   = reset_q[3:0];
  assign soft_rst_tx   = reset_q[4];
  assign soft_rst_conv = reset_q[5];
  assign soft_rst_pll  = reset_q[6];
  assign run           = run_q;
  assign tx_divider    = divider_q;

  assign pll_priority       = priority_q;
  assign pll_nominal        = nominal_q;
  assign pll_tolerance      = tolerance_q;
  assign pll_prop_shift     = prop_shift_q;
  assign pll_int_shift      = int_shift_q;
  assign pll_lock_threshold = lock_threshold_q;
  assign pll_lock_count     = lock_count_q;

  assign est_timeout   = timeout_q;
  assign est_tolerance = est_tolerance_q;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      slot_primary[5*slot +: 5] = primary_q[slot];
      slot_backup[5*slot +: 5]  = backup_q[slot];
      slot_length[9*slot +: 9]  = length_q[slot];
    end
  end

  assign coef_we    = coef_we_q;
  assign coef_addr  = coef_addr_q;
  assign coef_wdata = coef_wdata_q;

endmodule
