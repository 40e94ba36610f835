// =============================================================================
// bank_crossbar.sv    History writer and bank read crossbar
// =============================================================================

module bank_crossbar #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                soft_rst,

  // Port soft resets and frame event timeouts
  input  logic [3:0]          soft_rst_rx,
  input  logic [3:0]          port_timeout,

  // Receive FIFOs, show-ahead, port n in field n
  input  logic [3:0]          fifo_valid,
  input  logic [11:0]         fifo_slot,
  input  logic [95:0]         fifo_sample,
  input  logic [3:0]          fifo_epoch,
  output logic [3:0]          fifo_pop,
  output logic [3:0]          rx_epoch,
  input  logic [3:0]          epoch_seen,

  // Writer state
  output logic [63:0]         last_frame,
  output logic                hist_ready,
  output logic [3:0]          slot_break,

  // Lane read requests, lane L in field L
  input  logic [LANES-1:0]    rd_req,
  input  logic [3*LANES-1:0]  rd_bank,
  input  logic [9*LANES-1:0]  rd_addr,
  input  logic [8*LANES-1:0]  rd_tag,
  output logic [24*LANES-1:0] rd_data,

  // History bank wrappers, bank b in field b
  output logic [7:0]          bank_en,
  output logic [7:0]          bank_we,
  output logic [71:0]         bank_addr,
  output logic [255:0]        bank_wdata,
  input  logic [255:0]        bank_rdata
);

  // ===========================================================================
  // Bank clear
  // ===========================================================================

  // Every word is written with a zero sample after rst_n and after a
  // converter soft reset. A tag that happens to match a word from power-up
  // or from before the reset then reads as silence.
  logic       clear_busy_q;
  logic [8:0] clear_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_q <= 1'b1;
      clear_addr_q <= 9'd0;
    end else if (soft_rst) begin
      clear_busy_q <= 1'b1;
      clear_addr_q <= 9'd0;
    end else if (clear_busy_q) begin
      clear_addr_q <= clear_addr_q + 9'd1;
      if (clear_addr_q == 9'd511) begin
        clear_busy_q <= 1'b0;
      end
    end
  end

  logic discard;

  assign discard    = soft_rst || clear_busy_q;
  assign hist_ready = !clear_busy_q;

  // ===========================================================================
  // FIFO drain
  // ===========================================================================

  // One entry is taken per cycle, round robin over the ports, whenever the
  // staging register is empty. In reset and during the clear every entry is
  // dropped, but slot 0 entries still advance the frame index.
  logic        stage_valid_q;
  logic        stage_grant;
  logic [1:0]  turn_q;
  logic [1:0]  pick_port;
  logic        pick_valid;

  always_comb begin
    pick_port  = turn_q;
    pick_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (fifo_valid[2'(turn_q + 2'(k))]) begin
        pick_port  = 2'(turn_q + 2'(k));
        pick_valid = 1'b1;
      end
    end
  end

  logic take;

  assign take = pick_valid && (discard || !stage_valid_q || stage_grant);

  always_comb begin
    fifo_pop = 4'd0;
    if (take) begin
      fifo_pop[pick_port] = 1'b1;
    end
  end

  logic [2:0]  pick_slot;
  logic [23:0] pick_sample;
  logic        pick_epoch;
  logic [15:0] pick_count;
  logic [63:0] wr_frame_q;

  always_comb begin
    pick_slot   = 3'd0;
    pick_sample = 24'd0;
    pick_epoch  = 1'b0;
    pick_count  = 16'd0;
    for (int n = 0; n < 4; n++) begin
      if (pick_port == 2'(n)) begin
        pick_slot   = fifo_slot[3*n +: 3];
        pick_sample = fifo_sample[24*n +: 24];
        pick_epoch  = fifo_epoch[n];
        pick_count  = wr_frame_q[16*n +: 16];
      end
    end
  end

  // Frame index per port, counting slot 0 entries
  logic [15:0] pick_frame;

  assign pick_frame = (pick_slot == 3'd0) ? pick_count + 16'd1 : pick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_frame_q <= '0;
      turn_q     <= 2'd0;
    end else if (take) begin
      for (int n = 0; n < 4; n++) begin
        if (pick_port == 2'(n)) begin
          wr_frame_q[16*n +: 16] <= pick_frame;
        end
      end
      turn_q <= pick_port + 2'd1;
    end
  end

  // ===========================================================================
  // Staging register
  // ===========================================================================

  logic [1:0]  stage_port_q;
  logic [2:0]  stage_slot_q;
  logic [15:0] stage_frame_q;
  logic [23:0] stage_sample_q;
  logic        stage_epoch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (discard) begin
      stage_valid_q <= 1'b0;
    end else if (take) begin
      stage_valid_q <= 1'b1;
    end else if (stage_grant) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_port_q   <= pick_port;
      stage_slot_q   <= pick_slot;
      stage_frame_q  <= pick_frame;
      stage_sample_q <= pick_sample;
      stage_epoch_q  <= pick_epoch;
    end
  end

  // ===========================================================================
  // Frame window
  // ===========================================================================

  // last_frame is the frame of the last slot 0 entry stored for a port, and
  // first_frame that of the first one stored after the port started again:
  // after rst_n, the bank clear, the release of its soft reset, a frame
  // event timeout or a break in its slot order. A stopped port keeps its window until it
  // restarts, so it decays through its own frames.
  logic [11:0] next_slot_q;
  logic [3:0]  out_of_order;
  logic [3:0]  restart_q;
  logic        frame_stored;

  // Slot order, checked on every entry taken
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      out_of_order[n] = fifo_pop[n] && (fifo_slot[3*n +: 3] != next_slot_q[3*n +: 3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (fifo_pop[n]) begin
          next_slot_q[3*n +: 3] <= fifo_slot[3*n +: 3] + 3'd1;
        end
      end
    end
  end

  assign frame_stored = stage_grant && (stage_slot_q == 3'd0);

  // A port soft reset arms the restart at its release and toggles the port's
  // epoch. The receive side tags each entry with the epoch it has
  // synchronized, so an entry written before the release took effect there
  // extends the old window even when it is stored after the release, as
  // when the bit clock stops across the reset. No entry opens a window while
  // the reset is set, whatever armed the restart. A slot 0 entry that breaks
  // the order arms the restart as it is taken and opens the window itself.
  //
  // The epoch toggles only once the receive side has returned its last
  // value, so two releases while the bit clock is stopped cannot bring it
  // back to the value of the waiting entry. The later release keeps the
  // toggle still on its way, which marks every entry after it as well. The
  // return takes at most three core cycles, less than a bit clock period and
  // far less than the time between two register writes, so a release that
  // misses a return still in flight finds the receive side in its reset.
  logic [3:0] soft_rst_rx_q;
  logic [3:0] rx_release;
  logic [3:0] epoch_q;
  logic [3:0] epoch_next;
  logic [3:0] window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rst_rx_q <= '0;
    end else begin
      soft_rst_rx_q <= soft_rst_rx;
    end
  end

  assign rx_release = soft_rst_rx_q & ~soft_rst_rx;
  assign epoch_next = epoch_q ^ (rx_release & ~(epoch_seen ^ epoch_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= '0;
    end else begin
      epoch_q <= epoch_next;
    end
  end

  assign rx_epoch = epoch_q;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      window_open[n] = frame_stored && (stage_port_q == 2'(n)) && restart_q[n]
                    && !soft_rst_rx[n] && (stage_epoch_q == epoch_next[n]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 4'hF;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (discard || rx_release[n] || port_timeout[n] || out_of_order[n]) begin
          restart_q[n] <= 1'b1;
        end else if (window_open[n]) begin
          restart_q[n] <= 1'b0;
        end
      end
    end
  end

  // A slot break is reported to the estimator when the port's next slot 0
  // entry is stored, the one that opens the new window unless the port's
  // soft reset or epoch holds it shut.
  // The entry and its frame toggle cross from the bit clock together, and
  // the store comes at least a cycle after the take, so the frame event of
  // that entry has always reached the estimator before the report. The
  // estimator counts the port's frame events again from this frame.
  logic [3:0] break_armed_q;
  logic [3:0] slot_break_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_armed_q <= '0;
      slot_break_q  <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        slot_break_q[n] <= frame_stored && (stage_port_q == 2'(n)) && break_armed_q[n];
        if (discard) begin
          break_armed_q[n] <= 1'b0;
        end else if (out_of_order[n]) begin
          break_armed_q[n] <= 1'b1;
        end else if (frame_stored && (stage_port_q == 2'(n))) begin
          break_armed_q[n] <= 1'b0;
        end
      end
    end
  end

  assign slot_break = slot_break_q;

  // first_frame is held as the span last_frame - first_frame. Between
  // restarts every slot 0 entry stored is last_frame + 1, because only a
  // discard drops one. The span stops at 127, where the lane window already
  // covers every tap, so it never wraps on a running port. A discard clears
  // it at once, so no tap of the old window is read before the next slot 0
  // entry.
  logic [27:0] span_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_frame <= '0;
      span_q     <= '0;
    end else if (discard) begin
      span_q <= '0;
    end else if (frame_stored) begin
      for (int n = 0; n < 4; n++) begin
        if (stage_port_q == 2'(n)) begin
          last_frame[16*n +: 16] <= stage_frame_q;
          if (window_open[n]) begin
            span_q[7*n +: 7] <= 7'd0;
          end else if (span_q[7*n +: 7] != 7'd127) begin
            span_q[7*n +: 7] <= span_q[7*n +: 7] + 7'd1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  // A lane read always wins its bank. The staged write goes in a cycle in
  // which no lane reads that bank, at the latest in the turnaround of the
  // round.
  logic [7:0]  lane_hit;
  logic [71:0] lane_addr;

  always_comb begin
    lane_hit  = 8'd0;
    lane_addr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 8; b++) begin
        if (rd_req[lane] && (rd_bank[3*lane +: 3] == 3'(b))) begin
          lane_hit[b]          = 1'b1;
          lane_addr[9*b +: 9] |= rd_addr[9*lane +: 9];
        end
      end
    end
  end

  logic clearing;

  assign clearing    = clear_busy_q && !soft_rst;
  assign stage_grant = stage_valid_q && !discard && !lane_hit[stage_slot_q];

  logic [7:0]  bank_en_q;
  logic [7:0]  bank_we_q;
  logic [71:0] bank_addr_q;
  logic [31:0] bank_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en_q <= 8'd0;
      bank_we_q <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_en_q[b] <= lane_hit[b] || clearing || (stage_grant && (stage_slot_q == 3'(b)));
        bank_we_q[b] <= clearing || (stage_grant && (stage_slot_q == 3'(b)));
      end
    end
  end

  logic [8:0] stage_addr;

  assign stage_addr = {stage_port_q, stage_frame_q[6:0]};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (clearing) begin
        bank_addr_q[9*b +: 9] <= clear_addr_q;
      end else if (lane_hit[b]) begin
        bank_addr_q[9*b +: 9] <= lane_addr[9*b +: 9];
      end else begin
        bank_addr_q[9*b +: 9] <= stage_addr;
      end
    end
    bank_wdata_q <= clearing ? 32'd0 : {stage_sample_q, stage_frame_q[7:0]};
  end

  assign bank_en    = bank_en_q;
  assign bank_we    = bank_we_q;
  assign bank_addr  = bank_addr_q;
  assign bank_wdata = {8{bank_wdata_q}};

  // ===========================================================================
  // Read return
  // ===========================================================================

  // Every bank output gets one register after the wrapper's capture
  // register, so that banks far from the lanes have the same latency.
  logic [255:0] bank_data_q;

  always_ff @(posedge clk) begin
    bank_data_q <= bank_rdata;
  end

  // A tap of frame i is read only if 1 <= last_frame - i <= last_frame -
  // first_frame, checked against the window as the request arrives. The
  // newest frame may still lack its later slots. The lane asks for no tap
  // more than 127 frames older than the last_frame it took at its start,
  // and a round is shorter than a frame, so the distance is at most 128 and
  // follows from the low byte of last_frame and the tag.
  logic [LANES-1:0] in_window;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] port;
      logic [7:0] newest;
      logic [6:0] allowed;
      logic [7:0] distance;
      port    = rd_addr[9*lane + 7 +: 2];
      newest  = 8'd0;
      allowed = 7'd0;
      for (int n = 0; n < 4; n++) begin
        if (port == 2'(n)) begin
          newest  = last_frame[16*n +: 8];
          allowed = span_q[7*n +: 7];
        end
      end
      distance        = newest - rd_tag[8*lane +: 8];
      in_window[lane] = (distance != 8'd0) && (distance <= {1'b0, allowed});
    end
  end

  // Request fields follow the read through the bank register, the macro
  // and the capture register. The tag stops there: it is compared beside
  // each bank's far register.
  logic [4*LANES-1:0]  req_pipe_q;
  logic [12*LANES-1:0] bank_pipe_q;
  logic [24*LANES-1:0] tag_pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pipe_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        req_pipe_q[4*lane +: 4] <= {req_pipe_q[4*lane +: 3], rd_req[lane] && in_window[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_pipe_q[12*lane +: 12] <= {bank_pipe_q[12*lane +: 9], rd_bank[3*lane +: 3]};
      tag_pipe_q[24*lane +: 24]  <= {tag_pipe_q[24*lane +: 16], rd_tag[8*lane +: 8]};
    end
  end

  // Tag check at the far registers. Each bank compares its captured word
  // with the tag of every lane as the word enters its far register, so the
  // tag crosses the die one cycle ahead of the word and the match returns
  // with it. A comparison in the select cycle crossed the die twice and
  // missed setup by 0.6 ns.
  logic [8*LANES-1:0] bank_match_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 8; b++) begin
        bank_match_q[8*lane + b] <= (bank_rdata[32*b +: 8] == tag_pipe_q[24*lane + 16 +: 8]);
      end
    end
  end

  // Bank select. A word with another tag, or a cycle without a request in
  // the window, gives a zero sample. The select is decoded one cycle ahead
  // into a one-hot register, so the word and its match are AND-OR
  // selections of the same depth. The latency is unchanged: bank_sel_q
  // holds the decode of the bank that bank_pipe_q would hold in its top
  // field.
  logic [8*LANES-1:0]  bank_sel_q;
  logic [24*LANES-1:0] rd_data_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 8; b++) begin
        bank_sel_q[8*lane + b] <= (bank_pipe_q[12*lane + 6 +: 3] == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] word;
      logic        match;
      word  = 32'd0;
      match = 1'b0;
      for (int b = 0; b < 8; b++) begin
        word  = word | ({32{bank_sel_q[8*lane + b]}} & bank_data_q[32*b +: 32]);
        match = match | (bank_sel_q[8*lane + b] && bank_match_q[8*lane + b]);
      end
      if (req_pipe_q[4*lane + 3] && match) begin
        rd_data_q[24*lane +: 24] <= word[31:8];
      end else begin
        rd_data_q[24*lane +: 24] <= 24'd0;
      end
    end
  end

  assign rd_data = rd_data_q;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Lanes read consecutive channels, so no two of them share a bank, and
  // the banks are read only after the clear. The checks pass on unknown
  // values, which registers hold until the first clock edge in reset.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = lane + 1; other < LANES; other++) begin
        assert ((rd_req[lane] && rd_req[other] && (rd_bank[3*lane +: 3] == rd_bank[3*other +: 3])) !== 1'b1);
      end
      assert ((rd_req[lane] && clear_busy_q) !== 1'b1);
    end
  end

endmodule
