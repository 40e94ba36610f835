// ============================================================================
// asrc_core.sv  Converter core: clocking, ports, datapath, register ring
// ============================================================================

module asrc_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // Receive ports
  input  logic [3:0]  rx_bclk,
  input  logic [3:0]  rx_fsync,
  input  logic [3:0]  rx_data,

  // Transmit ports and clocks
  output logic [3:0]  tx_bclk,
  output logic [3:0]  tx_fsync,
  output logic [3:0]  tx_data,
  output logic        mclk_out,
  output logic        wclk_out,
  input  logic        wclk_in,

  // Status
  output logic        status_lock,
  output logic        status_holdover,
  output logic        status_alarm,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_din,
  output logic        ring_dout,

  // DCO
  input  logic        mclk,
  input  logic [15:0] dco_period_count,
  output logic [23:0] dco_tune,
  output logic        dco_tune_strobe
);

  // A third lane needs its own u_lane2 and u_coef2 instances below, since
  // macros are never placed inside generate blocks.
  localparam int LANES = 2;

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Clock selection
  // ==========================================================================

  logic       mclk_root;
  logic [3:0] rx_clk;
  logic       ring_root;

  clock_mux u_mclk_mux (
    .clk0   (mclk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (mclk_root)
  );

  clock_mux u_rxclk_mux0 (
    .clk0   (rx_bclk[0]),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (rx_clk[0])
  );

  clock_mux u_rxclk_mux1 (
    .clk0   (rx_bclk[1]),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (rx_clk[1])
  );

  clock_mux u_rxclk_mux2 (
    .clk0   (rx_bclk[2]),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (rx_clk[2])
  );

  clock_mux u_rxclk_mux3 (
    .clk0   (rx_bclk[3]),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (rx_clk[3])
  );

  clock_mux u_ringclk_mux (
    .clk0   (ring_clk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (ring_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic       core_rst_n;
  logic       mclk_rst_n;
  logic       ring_rst_n;
  logic [3:0] rx_rst_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_mclk (
    .clk       (mclk_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (mclk_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_rst_rx0 (
    .clk       (rx_clk[0]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[0])
  );

  reset_sync u_rst_rx1 (
    .clk       (rx_clk[1]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[1])
  );

  reset_sync u_rst_rx2 (
    .clk       (rx_clk[2]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[2])
  );

  reset_sync u_rst_rx3 (
    .clk       (rx_clk[3]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n[3])
  );

  // ==========================================================================
  // Register ring and register file
  // ==========================================================================

  logic        req_toggle;
  logic [1:0]  req_op;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        timeout_toggle;

  ring_port u_ring (
    .ring_clk       (ring_root),
    .rst_n          (ring_rst_n),
    .ring_din       (ring_din),
    .ring_dout      (ring_dout),
    .req_toggle     (req_toggle),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err),
    .timeout_toggle (timeout_toggle)
  );

  logic [3:0]   soft_rst_rx;
  logic         soft_rst_tx;
  logic         soft_rst_conv;
  logic         soft_rst_pll;
  logic         run;
  logic [1:0]   tx_divider;
  logic [14:0]  pll_priority;
  logic [23:0]  pll_nominal;
  logic [15:0]  pll_tolerance;
  logic [4:0]   pll_prop_shift;
  logic [4:0]   pll_int_shift;
  logic [7:0]   pll_lock_threshold;
  logic [7:0]   pll_lock_count;
  logic [15:0]  est_timeout;
  logic [15:0]  est_tolerance;
  logic [159:0] slot_primary;
  logic [159:0] slot_backup;
  logic [287:0] slot_length;
  logic         coef_we;
  logic [8:0]   coef_addr;
  logic [31:0]  coef_wdata;
  logic         lanes_busy;
  logic [3:0]   port_valid;
  logic [4:0]   ref_valid;
  logic [2:0]   ref_select;
  logic         pll_lock;
  logic         pll_holdover;
  logic         pll_alarm;
  logic [23:0]  pll_tune;
  logic [15:0]  pll_phase;
  logic [95:0]  est_period;
  logic [31:0]  load_samples;
  logic [31:0]  load_cycles;
  logic [31:0]  frames;
  logic [3:0]   rx_overflow;

  reg_file u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .req_toggle         (req_toggle),
    .req_op             (req_op),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .timeout_toggle     (timeout_toggle),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .ack_err            (ack_err),
    .soft_rst_rx        (soft_rst_rx),
    .soft_rst_tx        (soft_rst_tx),
    .soft_rst_conv      (soft_rst_conv),
    .soft_rst_pll       (soft_rst_pll),
    .run                (run),
    .tx_divider         (tx_divider),
    .pll_priority       (pll_priority),
    .pll_nominal        (pll_nominal),
    .pll_tolerance      (pll_tolerance),
    .pll_prop_shift     (pll_prop_shift),
    .pll_int_shift      (pll_int_shift),
    .pll_lock_threshold (pll_lock_threshold),
    .pll_lock_count     (pll_lock_count),
    .est_timeout        (est_timeout),
    .est_tolerance      (est_tolerance),
    .slot_primary       (slot_primary),
    .slot_backup        (slot_backup),
    .slot_length        (slot_length),
    .coef_we            (coef_we),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .lanes_busy         (lanes_busy),
    .port_valid         (port_valid),
    .ref_valid          (ref_valid),
    .ref_select         (ref_select),
    .pll_lock           (pll_lock),
    .pll_holdover       (pll_holdover),
    .pll_alarm          (pll_alarm),
    .pll_tune           (pll_tune),
    .pll_phase          (pll_phase),
    .est_period         (est_period),
    .load_samples       (load_samples),
    .load_cycles        (load_cycles),
    .frames             (frames),
    .rx_overflow        (rx_overflow)
  );

  // ==========================================================================
  // Receive ports
  // ==========================================================================

  logic [3:0]  fifo_valid;
  logic [11:0] fifo_slot;
  logic [95:0] fifo_sample;
  logic [3:0]  fifo_epoch;
  logic [3:0]  fifo_pop;
  logic [3:0]  rx_epoch;
  logic [3:0]  epoch_seen;
  logic [3:0]  frame_event;

  rx_port u_rx0 (
    .bclk        (rx_clk[0]),
    .bclk_rst_n  (rx_rst_n[0]),
    .rx_data     (rx_data[0]),
    .rx_fsync    (rx_fsync[0]),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .soft_rst    (soft_rst_rx[0]),
    .epoch       (rx_epoch[0]),
    .fifo_valid  (fifo_valid[0]),
    .fifo_slot   (fifo_slot[2:0]),
    .fifo_sample (fifo_sample[23:0]),
    .fifo_epoch  (fifo_epoch[0]),
    .epoch_seen  (epoch_seen[0]),
    .fifo_pop    (fifo_pop[0]),
    .frame_event (frame_event[0]),
    .overflow    (rx_overflow[0])
  );

  rx_port u_rx1 (
    .bclk        (rx_clk[1]),
    .bclk_rst_n  (rx_rst_n[1]),
    .rx_data     (rx_data[1]),
    .rx_fsync    (rx_fsync[1]),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .soft_rst    (soft_rst_rx[1]),
    .epoch       (rx_epoch[1]),
    .fifo_valid  (fifo_valid[1]),
    .fifo_slot   (fifo_slot[5:3]),
    .fifo_sample (fifo_sample[47:24]),
    .fifo_epoch  (fifo_epoch[1]),
    .epoch_seen  (epoch_seen[1]),
    .fifo_pop    (fifo_pop[1]),
    .frame_event (frame_event[1]),
    .overflow    (rx_overflow[1])
  );

  rx_port u_rx2 (
    .bclk        (rx_clk[2]),
    .bclk_rst_n  (rx_rst_n[2]),
    .rx_data     (rx_data[2]),
    .rx_fsync    (rx_fsync[2]),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .soft_rst    (soft_rst_rx[2]),
    .epoch       (rx_epoch[2]),
    .fifo_valid  (fifo_valid[2]),
    .fifo_slot   (fifo_slot[8:6]),
    .fifo_sample (fifo_sample[71:48]),
    .fifo_epoch  (fifo_epoch[2]),
    .epoch_seen  (epoch_seen[2]),
    .fifo_pop    (fifo_pop[2]),
    .frame_event (frame_event[2]),
    .overflow    (rx_overflow[2])
  );

  rx_port u_rx3 (
    .bclk        (rx_clk[3]),
    .bclk_rst_n  (rx_rst_n[3]),
    .rx_data     (rx_data[3]),
    .rx_fsync    (rx_fsync[3]),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .soft_rst    (soft_rst_rx[3]),
    .epoch       (rx_epoch[3]),
    .fifo_valid  (fifo_valid[3]),
    .fifo_slot   (fifo_slot[11:9]),
    .fifo_sample (fifo_sample[95:72]),
    .fifo_epoch  (fifo_epoch[3]),
    .epoch_seen  (epoch_seen[3]),
    .fifo_pop    (fifo_pop[3]),
    .frame_event (frame_event[3]),
    .overflow    (rx_overflow[3])
  );

  // ==========================================================================
  // Output frame index
  // ==========================================================================

  // The transmit frame index is a Gray count, so each change that lands is
  // one output frame event.
  logic [2:0] out_frame_gray;
  logic [2:0] out_frame_sync;
  logic [2:0] out_frame_seen_q;
  logic       out_frame_event_q;

  sync_2ff #(.WIDTH(3)) u_out_frame_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (out_frame_gray),
    .q     (out_frame_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_frame_seen_q  <= '0;
      out_frame_event_q <= 1'b0;
    end else begin
      out_frame_seen_q  <= out_frame_sync;
      out_frame_event_q <= (out_frame_sync != out_frame_seen_q);
    end
  end

  // ==========================================================================
  // Estimator, scheduler and history
  // ==========================================================================

  logic [63:0] pos_frame;
  logic [63:0] pos_phase;
  logic        pos_ready;
  logic [3:0]  port_timeout;
  logic        wclk_event;
  logic [23:0] wclk_period;
  logic [4:0]  ref_settled;
  logic        hist_ready;
  logic [3:0]  slot_break;

  rate_estimator u_est (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .soft_rst_conv   (soft_rst_conv),
    .soft_rst_rx     (soft_rst_rx),
    .frame_event     (frame_event),
    .wclk_event      (wclk_event),
    .out_frame_event (out_frame_event_q),
    .hist_ready      (hist_ready),
    .slot_break      (slot_break),
    .est_timeout     (est_timeout),
    .est_tolerance   (est_tolerance),
    .pos_frame       (pos_frame),
    .pos_phase       (pos_phase),
    .port_valid      (port_valid),
    .pos_ready       (pos_ready),
    .port_timeout    (port_timeout),
    .est_period      (est_period),
    .wclk_period     (wclk_period),
    .ref_settled     (ref_settled)
  );

  logic [63:0]         last_frame;
  logic [LANES-1:0]    rd_req;
  logic [3*LANES-1:0]  rd_bank;
  logic [9*LANES-1:0]  rd_addr;
  logic [8*LANES-1:0]  rd_tag;
  logic [24*LANES-1:0] rd_data;
  logic [7:0]          bank_en;
  logic [7:0]          bank_we;
  logic [71:0]         bank_addr;
  logic [255:0]        bank_wdata;
  logic [255:0]        bank_rdata;

  bank_crossbar #(.LANES(LANES)) u_xbar (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .soft_rst     (soft_rst_conv),
    .soft_rst_rx  (soft_rst_rx),
    .port_timeout (port_timeout),
    .fifo_valid   (fifo_valid),
    .fifo_slot    (fifo_slot),
    .fifo_sample  (fifo_sample),
    .fifo_epoch   (fifo_epoch),
    .fifo_pop     (fifo_pop),
    .rx_epoch     (rx_epoch),
    .epoch_seen   (epoch_seen),
    .last_frame   (last_frame),
    .hist_ready   (hist_ready),
    .slot_break   (slot_break),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_tag       (rd_tag),
    .rd_data      (rd_data),
    .bank_en      (bank_en),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  logic [LANES-1:0]    lane_start;
  logic [5*LANES-1:0]  lane_channel;
  logic                lane_half;
  logic [16*LANES-1:0] lane_frame;
  logic [16*LANES-1:0] lane_phase;
  logic [16*LANES-1:0] lane_last_frame;
  logic [LANES-1:0]    result_valid;
  logic [5*LANES-1:0]  result_channel;
  logic [LANES-1:0]    result_half;
  logic [24*LANES-1:0] result_sample;
  logic [LANES-1:0]    lane_busy;
  logic                frame_done;
  logic [1:0]          done_frame;
  logic [3:0]          done_valid;

  conv_scheduler #(.LANES(LANES)) u_sched (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .soft_rst        (soft_rst_conv),
    .run             (run),
    .out_frame_event (out_frame_event_q),
    .out_frame_gray  (out_frame_seen_q),
    .pos_ready       (pos_ready),
    .pos_frame       (pos_frame),
    .pos_phase       (pos_phase),
    .port_valid      (port_valid),
    .last_frame      (last_frame),
    .hist_ready      (hist_ready),
    .lane_start      (lane_start),
    .lane_channel    (lane_channel),
    .lane_half       (lane_half),
    .lane_frame      (lane_frame),
    .lane_phase      (lane_phase),
    .lane_last_frame (lane_last_frame),
    .result_valid    (result_valid),
    .frame_done      (frame_done),
    .done_frame      (done_frame),
    .done_valid      (done_valid),
    .load_samples    (load_samples),
    .load_cycles     (load_cycles),
    .frames          (frames)
  );

  assign lanes_busy = |lane_busy;

  // ==========================================================================
  // History banks
  // ==========================================================================

  sram_1p_512x32 u_hist0 (
    .clk   (clk_core),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[8:0]),
    .wdata (bank_wdata[31:0]),
    .rdata (bank_rdata[31:0])
  );

  sram_1p_512x32 u_hist1 (
    .clk   (clk_core),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[17:9]),
    .wdata (bank_wdata[63:32]),
    .rdata (bank_rdata[63:32])
  );

  sram_1p_512x32 u_hist2 (
    .clk   (clk_core),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[26:18]),
    .wdata (bank_wdata[95:64]),
    .rdata (bank_rdata[95:64])
  );

  sram_1p_512x32 u_hist3 (
    .clk   (clk_core),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[35:27]),
    .wdata (bank_wdata[127:96]),
    .rdata (bank_rdata[127:96])
  );

  sram_1p_512x32 u_hist4 (
    .clk   (clk_core),
    .en    (bank_en[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[44:36]),
    .wdata (bank_wdata[159:128]),
    .rdata (bank_rdata[159:128])
  );

  sram_1p_512x32 u_hist5 (
    .clk   (clk_core),
    .en    (bank_en[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[53:45]),
    .wdata (bank_wdata[191:160]),
    .rdata (bank_rdata[191:160])
  );

  sram_1p_512x32 u_hist6 (
    .clk   (clk_core),
    .en    (bank_en[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[62:54]),
    .wdata (bank_wdata[223:192]),
    .rdata (bank_rdata[223:192])
  );

  sram_1p_512x32 u_hist7 (
    .clk   (clk_core),
    .en    (bank_en[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[71:63]),
    .wdata (bank_wdata[255:224]),
    .rdata (bank_rdata[255:224])
  );

  // ==========================================================================
  // MAC lanes and coefficient macros
  // ==========================================================================

  logic        coef0_en;
  logic        coef0_we;
  logic [8:0]  coef0_addr;
  logic [31:0] coef0_wdata;
  logic [31:0] coef0_rdata;

  mac_lane u_lane0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .soft_rst       (soft_rst_conv),
    .start          (lane_start[0]),
    .channel        (lane_channel[4:0]),
    .store_half     (lane_half),
    .frame          (lane_frame[15:0]),
    .phase          (lane_phase[15:0]),
    .last_frame     (lane_last_frame[15:0]),
    .busy           (lane_busy[0]),
    .rd_req         (rd_req[0]),
    .rd_bank        (rd_bank[2:0]),
    .rd_addr        (rd_addr[8:0]),
    .rd_tag         (rd_tag[7:0]),
    .rd_data        (rd_data[23:0]),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_mem_en    (coef0_en),
    .coef_mem_we    (coef0_we),
    .coef_mem_addr  (coef0_addr),
    .coef_mem_wdata (coef0_wdata),
    .coef_mem_rdata (coef0_rdata),
    .result_valid   (result_valid[0]),
    .result_channel (result_channel[4:0]),
    .result_half    (result_half[0]),
    .result_sample  (result_sample[23:0])
  );

  sram_1p_512x32 u_coef0 (
    .clk   (clk_core),
    .en    (coef0_en),
    .we    (coef0_we),
    .addr  (coef0_addr),
    .wdata (coef0_wdata),
    .rdata (coef0_rdata)
  );

  logic        coef1_en;
  logic        coef1_we;
  logic [8:0]  coef1_addr;
  logic [31:0] coef1_wdata;
  logic [31:0] coef1_rdata;

  mac_lane u_lane1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .soft_rst       (soft_rst_conv),
    .start          (lane_start[1]),
    .channel        (lane_channel[9:5]),
    .store_half     (lane_half),
    .frame          (lane_frame[31:16]),
    .phase          (lane_phase[31:16]),
    .last_frame     (lane_last_frame[31:16]),
    .busy           (lane_busy[1]),
    .rd_req         (rd_req[1]),
    .rd_bank        (rd_bank[5:3]),
    .rd_addr        (rd_addr[17:9]),
    .rd_tag         (rd_tag[15:8]),
    .rd_data        (rd_data[47:24]),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_mem_en    (coef1_en),
    .coef_mem_we    (coef1_we),
    .coef_mem_addr  (coef1_addr),
    .coef_mem_wdata (coef1_wdata),
    .coef_mem_rdata (coef1_rdata),
    .result_valid   (result_valid[1]),
    .result_channel (result_channel[9:5]),
    .result_half    (result_half[1]),
    .result_sample  (result_sample[47:24])
  );

  sram_1p_512x32 u_coef1 (
    .clk   (clk_core),
    .en    (coef1_en),
    .we    (coef1_we),
    .addr  (coef1_addr),
    .wdata (coef1_wdata),
    .rdata (coef1_rdata)
  );

  // ==========================================================================
  // Routing, output buffer and transmit
  // ==========================================================================

  logic        route_req;
  logic        route_we;
  logic [7:0]  route_addr;
  logic [31:0] route_wdata;
  logic        route_grant;
  logic        route_rvalid;
  logic [23:0] route_rdata;

  route_fade u_route (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .soft_rst     (soft_rst_conv),
    .run          (run),
    .slot_primary (slot_primary),
    .slot_backup  (slot_backup),
    .slot_length  (slot_length),
    .frame_done   (frame_done),
    .done_frame   (done_frame),
    .done_valid   (done_valid),
    .route_req    (route_req),
    .route_we     (route_we),
    .route_addr   (route_addr),
    .route_wdata  (route_wdata),
    .route_grant  (route_grant),
    .route_rvalid (route_rvalid),
    .route_rdata  (route_rdata)
  );

  logic        obuf_en_a;
  logic        obuf_we_a;
  logic [7:0]  obuf_addr_a;
  logic [31:0] obuf_wdata_a;
  logic [31:0] obuf_rdata_a;

  tx_buffer #(.LANES(LANES)) u_txbuf (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .soft_rst       (soft_rst_conv),
    .result_valid   (result_valid),
    .result_channel (result_channel),
    .result_half    (result_half),
    .result_sample  (result_sample),
    .route_req      (route_req),
    .route_we       (route_we),
    .route_addr     (route_addr),
    .route_wdata    (route_wdata),
    .route_grant    (route_grant),
    .route_rvalid   (route_rvalid),
    .route_rdata    (route_rdata),
    .obuf_en_a      (obuf_en_a),
    .obuf_we_a      (obuf_we_a),
    .obuf_addr_a    (obuf_addr_a),
    .obuf_wdata_a   (obuf_wdata_a),
    .obuf_rdata_a   (obuf_rdata_a)
  );

  logic        ring_read_en;
  logic [7:0]  ring_read_addr;
  logic [31:0] ring_read_data;

  sram_2p_256x32 u_obuf (
    .clk_a   (clk_core),
    .en_a    (obuf_en_a),
    .we_a    (obuf_we_a),
    .addr_a  (obuf_addr_a),
    .wdata_a (obuf_wdata_a),
    .rdata_a (obuf_rdata_a),
    .clk_b   (mclk_root),
    .en_b    (ring_read_en),
    .addr_b  (ring_read_addr),
    .rdata_b (ring_read_data)
  );

  logic        tx_bit_clk;
  logic        slot_load;
  logic        frame_start;
  logic [95:0] slot_sample;
  logic        slot_soft_rst;
  logic        slot_cut;

  tx_clock u_txclk (
    .mclk           (mclk_root),
    .rst_n          (mclk_rst_n),
    .test_mode      (test_mode),
    .divider        (tx_divider),
    .soft_rst       (soft_rst_tx),
    .ring_read_en   (ring_read_en),
    .ring_read_addr (ring_read_addr),
    .ring_read_data (ring_read_data),
    .bclk           (tx_bit_clk),
    .slot_load      (slot_load),
    .frame_start    (frame_start),
    .slot_sample    (slot_sample),
    .slot_soft_rst  (slot_soft_rst),
    .slot_cut       (slot_cut),
    .frame_gray     (out_frame_gray),
    .tx_bclk        (tx_bclk),
    .mclk_out       (mclk_out),
    .wclk_out       (wclk_out)
  );

  tx_port u_tx0 (
    .bclk        (tx_bit_clk),
    .rst_n       (mclk_rst_n),
    .slot_load   (slot_load),
    .frame_start (frame_start),
    .slot_sample (slot_sample[23:0]),
    .soft_rst    (slot_soft_rst),
    .cut         (slot_cut),
    .tx_data     (tx_data[0]),
    .tx_fsync    (tx_fsync[0])
  );

  tx_port u_tx1 (
    .bclk        (tx_bit_clk),
    .rst_n       (mclk_rst_n),
    .slot_load   (slot_load),
    .frame_start (frame_start),
    .slot_sample (slot_sample[47:24]),
    .soft_rst    (slot_soft_rst),
    .cut         (slot_cut),
    .tx_data     (tx_data[1]),
    .tx_fsync    (tx_fsync[1])
  );

  tx_port u_tx2 (
    .bclk        (tx_bit_clk),
    .rst_n       (mclk_rst_n),
    .slot_load   (slot_load),
    .frame_start (frame_start),
    .slot_sample (slot_sample[71:48]),
    .soft_rst    (slot_soft_rst),
    .cut         (slot_cut),
    .tx_data     (tx_data[2]),
    .tx_fsync    (tx_fsync[2])
  );

  tx_port u_tx3 (
    .bclk        (tx_bit_clk),
    .rst_n       (mclk_rst_n),
    .slot_load   (slot_load),
    .frame_start (frame_start),
    .slot_sample (slot_sample[95:72]),
    .soft_rst    (slot_soft_rst),
    .cut         (slot_cut),
    .tx_data     (tx_data[3]),
    .tx_fsync    (tx_fsync[3])
  );

  // ==========================================================================
  // Digital PLL and DCO port
  // ==========================================================================

  logic [15:0] period_count;
  logic        tune_strobe;

  dpll u_dpll (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .soft_rst_pll       (soft_rst_pll),
    .frame_event        (frame_event),
    .wclk_in            (wclk_in),
    .wclk_event         (wclk_event),
    .est_period         (est_period),
    .wclk_period        (wclk_period),
    .ref_settled        (ref_settled),
    .tx_divider         (tx_divider),
    .pll_priority       (pll_priority),
    .pll_nominal        (pll_nominal),
    .pll_tolerance      (pll_tolerance),
    .pll_prop_shift     (pll_prop_shift),
    .pll_int_shift      (pll_int_shift),
    .pll_lock_threshold (pll_lock_threshold),
    .pll_lock_count     (pll_lock_count),
    .period_count       (period_count),
    .tune               (pll_tune),
    .tune_strobe        (tune_strobe),
    .phase_error        (pll_phase),
    .ref_valid          (ref_valid),
    .ref_select         (ref_select),
    .lock               (pll_lock),
    .holdover           (pll_holdover),
    .alarm              (pll_alarm)
  );

  dco_port u_dcoport (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .soft_rst_pll     (soft_rst_pll),
    .test_mode        (test_mode),
    .dco_period_count (dco_period_count),
    .dco_tune         (dco_tune),
    .dco_tune_strobe  (dco_tune_strobe),
    .period_count     (period_count),
    .tune             (pll_tune),
    .tune_strobe      (tune_strobe)
  );

  assign status_lock     = pll_lock;
  assign status_holdover = pll_holdover;
  assign status_alarm    = pll_alarm;

endmodule
