// ============================================================================
// tx_clock.sv  Transmit clocking, frame counter and ring fetch
// ============================================================================

module tx_clock (
  input  logic         mclk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Core domain levels
  input  logic [1:0]   divider,
  input  logic         soft_rst,

  // Output ring, port B of the output buffer
  output logic         ring_read_en,
  output logic [7:0]   ring_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ring_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Transmit ports, bit clock domain
  output logic         bclk,
  output logic         slot_load,
  output logic         frame_start,
  output logic [95:0]  slot_sample,
  output logic         slot_soft_rst,
  output logic         slot_cut,

  // Frame index to the core
  output logic [2:0]   frame_gray,

  // Forwarded clocks
  output logic [3:0]   tx_bclk,
  output logic         mclk_out,
  output logic         wclk_out
);

  // ==========================================================================
  // MCLK domain
  // ==========================================================================

  // Register synchronizers
  logic [1:0] divider_mclk;
  logic       soft_rst_mclk;

  sync_2ff #(.WIDTH(2)) u_divider_sync (
    .clk   (mclk),
    .rst_n (rst_n),
    .d     (divider),
    .q     (divider_mclk)
  );

  sync_2ff #(.WIDTH(1)) u_soft_rst_sync (
    .clk   (mclk),
    .rst_n (rst_n),
    .d     (soft_rst),
    .q     (soft_rst_mclk)
  );

  // The two divider bits may land one cycle apart, so a setting is taken
  // only after it has read the same on two consecutive edges.
  logic [1:0] divider_seen_q;
  logic [1:0] divide_q;

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      divider_seen_q <= '0;
      divide_q       <= '0;
    end else begin
      divider_seen_q <= divider_mclk;
      if (divider_mclk == divider_seen_q) begin
        divide_q <= divider_mclk;
      end
    end
  end

  // Divided bit clock, 2 and 4 (settings 2 and 3 both give 4)
  logic [1:0] divide_count_q;
  logic       divided_q;
  logic       divided_run_q;

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count_q <= '0;
      divided_q      <= 1'b0;
      divided_run_q  <= 1'b0;
    end else begin
      divide_count_q <= divide_count_q + 2'd1;
      divided_q      <= divide_q[1] ? divide_count_q[1] : divide_count_q[0];
      divided_run_q  <= (divide_q != 2'd0);
    end
  end

  // Clock switch. MCLK and the divided clock each pass their own gate into
  // an OR, and one side is gated on only once the other is gated off, so
  // the bit clock never carries a short pulse. Both enables are launched on
  // the falling MCLK edge, half a period from the rising edge that moves
  // MCLK and the divided clock, so each gate's latch takes a settled enable.
  // Going back to MCLK waits four falling edges, because the divided gate
  // closes only at the end of its clock's high phase (two MCLK periods at
  // divide by 4). In test mode only MCLK passes, and it is then the core
  // clock.
  logic       mclk_enable_q;
  logic       divided_enable_q;
  logic [1:0] switch_wait_q;

  always_ff @(negedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      mclk_enable_q    <= 1'b1;
      divided_enable_q <= 1'b0;
      switch_wait_q    <= '0;
    end else if (divided_run_q) begin
      mclk_enable_q    <= 1'b0;
      divided_enable_q <= !mclk_enable_q;
      switch_wait_q    <= 2'd3;
    end else begin
      divided_enable_q <= 1'b0;
      if (!divided_enable_q && switch_wait_q != 2'd0) begin
        switch_wait_q <= switch_wait_q - 2'd1;
      end
      if (!divided_enable_q && switch_wait_q == 2'd0) begin
        mclk_enable_q <= 1'b1;
      end
    end
  end

  logic mclk_gated;
  logic divided_clk;

  clock_gate u_mclk_gate (
    .clk         (mclk),
    .enable      (mclk_enable_q),
    .test_enable (test_mode),
    .gclk        (mclk_gated)
  );

  clock_gate u_divided_gate (
    .clk         (divided_q),
    .enable      (divided_enable_q && !test_mode),
    .test_enable (1'b0),
    .gclk        (divided_clk)
  );

  clock_or u_bclk_or (
    .clk0 (mclk_gated),
    .clk1 (divided_clk),
    .clk  (bclk)
  );

  // ==========================================================================
  // Bit clock domain, falling edge
  // ==========================================================================

  // Frame counter, position of the bit now at the pads
  logic [7:0] position_q;
  logic [7:0] position_next;
  logic [2:0] frame_bin_q;
  logic [2:0] frame_bin_next;
  logic [2:0] frame_gray_q;
  logic       wclk_q;

  assign position_next  = position_q + 8'd1;
  assign frame_bin_next = frame_bin_q + 3'd1;

  // The counter leaves reset on the last bit of frame 7, so that the first
  // falling edge loads bit 0 of frame 0 with its frame sync. The Gray index
  // reads frame 0 already and keeps that value on this edge, so the core
  // sees no frame event until frame 1 starts.
  always_ff @(negedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      position_q   <= 8'd255;
      frame_bin_q  <= 3'd7;
      frame_gray_q <= '0;
      wclk_q       <= 1'b1;
    end else begin
      position_q <= position_next;
      wclk_q     <= !position_next[7];
      if (position_next == 8'd0) begin
        frame_bin_q  <= frame_bin_next;
        frame_gray_q <= frame_bin_next ^ (frame_bin_next >> 1);
      end
    end
  end

  assign slot_load   = (position_q[4:0] == 5'd31);
  assign frame_start = (position_q == 8'd255);
  assign frame_gray  = frame_gray_q;

  // A soft reset cuts the slot under way from the first falling edge after
  // its synchronizer. The cut lasts to the next load edge, so a release in
  // mid-slot sends no remainder of the sample.
  logic slot_cut_q;

  always_ff @(negedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cut_q <= 1'b0;
    end else if (soft_rst_mclk) begin
      slot_cut_q <= 1'b1;
    end else if (slot_load) begin
      slot_cut_q <= 1'b0;
    end
  end

  assign slot_cut = soft_rst_mclk || slot_cut_q;

  // ==========================================================================
  // Ring fetch, MCLK domain
  // ==========================================================================

  // Counter seen from MCLK. The counter is a generated-clock register, so
  // this path is timed as an ordinary synchronous one.
  logic [7:0] position_seen_q;
  logic [2:0] frame_seen_q;
  logic [4:0] bit_prev_q;
  logic       fetch_start;

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      position_seen_q <= '0;
      frame_seen_q    <= '0;
      bit_prev_q      <= '0;
    end else begin
      position_seen_q <= position_q;
      frame_seen_q    <= frame_bin_q;
      bit_prev_q      <= position_seen_q[4:0];
    end
  end

  // Words for the next slot are fetched at bit 8, far from the load edge
  assign fetch_start = (position_seen_q[4:0] == 5'd8) && (bit_prev_q != 5'd8);

  // Next slot and its frame
  logic [2:0] next_slot;
  logic [2:0] next_frame;

  assign next_slot  = position_seen_q[7:5] + 3'd1;
  assign next_frame = (position_seen_q[7:5] == 3'd7) ? frame_seen_q + 3'd1 : frame_seen_q;

  // Read issue, one port a cycle
  logic       issue_busy_q;
  logic [1:0] issue_port_q;
  logic [2:0] issue_slot_q;
  logic [1:0] issue_frame_q;
  logic       read_en_q;
  logic [7:0] read_addr_q;
  logic       primed_q;

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy_q  <= 1'b0;
      issue_port_q  <= '0;
      issue_slot_q  <= '0;
      issue_frame_q <= '0;
      read_en_q     <= 1'b0;
      read_addr_q   <= '0;
      primed_q      <= 1'b0;
    end else begin
      read_en_q <= issue_busy_q;
      if (issue_busy_q) begin
        read_addr_q  <= {1'b1, issue_frame_q, issue_port_q, issue_slot_q};
        issue_port_q <= issue_port_q + 2'd1;
        if (issue_port_q == 2'd3) begin
          issue_busy_q <= 1'b0;
        end
      end
      if (fetch_start) begin
        issue_busy_q  <= 1'b1;
        issue_port_q  <= '0;
        issue_slot_q  <= next_slot;
        issue_frame_q <= next_frame[1:0];
      end
      // Ring data is sent from frame 4, the first that the rounds of the
      // core can have written
      if (fetch_start && (next_frame == 3'd4)) begin
        primed_q <= 1'b1;
      end
    end
  end

  assign ring_read_en   = read_en_q;
  assign ring_read_addr = read_addr_q;

  // A read issued in cycle t is in the buffer's capture register during
  // cycle t + 2
  logic [1:0] return_valid_q;
  logic [3:0] return_port_q;

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      return_port_q  <= '0;
    end else begin
      return_valid_q <= {return_valid_q[0], read_en_q};
      return_port_q  <= {return_port_q[1:0], read_addr_q[4:3]};
    end
  end

  // Next slot words, held until the next fetch. Slot 0 of frame 0 is loaded
  // before any fetch, from these reset values.
  logic [23:0] sample_q [4];

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        sample_q[port] <= '0;
      end
    end else begin
      if (return_valid_q[1]) begin
        sample_q[return_port_q[3:2]] <= primed_q ? ring_read_data[31:8] : 24'd0;
      end
    end
  end

  assign slot_sample   = {sample_q[3], sample_q[2], sample_q[1], sample_q[0]};

  // The load edge takes the reset level alone. The fetch runs in reset too,
  // so a release late in a slot still loads that slot's words.
  assign slot_soft_rst = soft_rst_mclk;

  // ==========================================================================
  // Forwarded clocks and word clock
  // ==========================================================================

  assign tx_bclk  = {4{bclk}};
  assign mclk_out = mclk;
  assign wclk_out = wclk_q;

endmodule
