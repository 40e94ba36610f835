// ============================================================================
// rx_port.sv  TDM8 receiver with two-clock sample FIFO
// ============================================================================

module rx_port (
  // Bit clock side
  input  logic        bclk,
  input  logic        bclk_rst_n,
  input  logic        rx_data,
  input  logic        rx_fsync,

  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        soft_rst,
  input  logic        epoch,
  output logic        fifo_valid,
  output logic [2:0]  fifo_slot,
  output logic [23:0] fifo_sample,
  output logic        fifo_epoch,
  output logic        epoch_seen,
  input  logic        fifo_pop,
  output logic        frame_event,
  output logic        overflow
);

  localparam int ENTRY_BITS = 28;

  // Read pointer, launched in the core domain
  logic [3:0] read_gray_q;

  // ==========================================================================
  // Bit clock domain
  // ==========================================================================

  // Pad capture
  logic data_in_q;
  logic fsync_in_q;

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      data_in_q  <= 1'b0;
      fsync_in_q <= 1'b0;
    end else begin
      data_in_q  <= rx_data;
      fsync_in_q <= rx_fsync;
    end
  end

  // Soft reset from the core
  logic soft_rst_bclk;

  sync_2ff #(.WIDTH(1)) u_soft_rst_sync (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (soft_rst),
    .q     (soft_rst_bclk)
  );

  // Release epoch from the core, which tags every entry
  logic epoch_bclk;

  sync_2ff #(.WIDTH(1)) u_epoch_sync (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (epoch),
    .q     (epoch_bclk)
  );

  // Frame position of the bit in data_in_q
  logic [7:0] position_q;
  logic [7:0] position;
  logic       framed_q;
  logic       framed;

  assign position = fsync_in_q ? 8'd0 : position_q + 8'd1;
  assign framed   = !soft_rst_bclk && (framed_q || fsync_in_q);

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      position_q <= '0;
      framed_q   <= 1'b0;
    end else begin
      position_q <= position;
      framed_q   <= framed;
    end
  end

  // Sample shift register
  logic [22:0] shift_q;

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      shift_q <= '0;
    end else begin
      shift_q <= {shift_q[21:0], data_in_q};
    end
  end

  // Write request at the last sample bit of a slot
  logic                  write_request;
  logic [ENTRY_BITS-1:0] write_entry;

  assign write_request = framed && (position[4:0] == 5'd23);
  assign write_entry   = {epoch_bclk, position[7:5], shift_q, data_in_q};

  // FIFO write side
  logic [3:0]            write_bin_q;
  logic [3:0]            write_gray_q;
  logic [3:0]            read_gray_bclk;
  logic                  fifo_full;
  logic                  write_accept;
  logic [3:0]            write_bin_next;
  logic                  frame_toggle_q;
  logic                  overflow_toggle_q;
  logic [ENTRY_BITS-1:0] storage_q [8];

  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk   (bclk),
    .rst_n (bclk_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_bclk)
  );

  assign fifo_full      = (write_gray_q == {~read_gray_bclk[3:2], read_gray_bclk[1:0]});
  assign write_accept   = write_request && !fifo_full;
  assign write_bin_next = write_bin_q + 4'd1;

  always_ff @(posedge bclk or negedge bclk_rst_n) begin
    if (!bclk_rst_n) begin
      write_bin_q       <= '0;
      write_gray_q      <= '0;
      frame_toggle_q    <= 1'b0;
      overflow_toggle_q <= 1'b0;
    end else begin
      if (write_accept) begin
        write_bin_q  <= write_bin_next;
        write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (write_accept && (position[7:5] == 3'd0)) begin
        frame_toggle_q <= !frame_toggle_q;
      end
      if (write_request && fifo_full) begin
        overflow_toggle_q <= !overflow_toggle_q;
      end
    end
  end

  // Entries carry no reset because the Gray pointers qualify every read
  always_ff @(posedge bclk) begin
    if (write_accept) begin
      storage_q[write_bin_q[2:0]] <= write_entry;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // Pointer and event synchronizers
  logic [3:0] write_gray_core;
  logic       frame_toggle_core;
  logic       overflow_toggle_core;

  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  sync_2ff #(.WIDTH(1)) u_frame_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (frame_toggle_q),
    .q     (frame_toggle_core)
  );

  sync_2ff #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (overflow_toggle_q),
    .q     (overflow_toggle_core)
  );

  // Epoch taken by the bit clock side, back to the core
  sync_2ff #(.WIDTH(1)) u_epoch_seen_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (epoch_bclk),
    .q     (epoch_seen)
  );

  // Event pulses. frame_event is high in the third cycle counted from the
  // core edge that first samples a new toggle, a fixed offset that the
  // estimator's timestamps rely on.
  logic frame_toggle_seen_q;
  logic overflow_toggle_seen_q;
  logic frame_event_q;
  logic overflow_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_toggle_seen_q    <= 1'b0;
      overflow_toggle_seen_q <= 1'b0;
      frame_event_q          <= 1'b0;
      overflow_q             <= 1'b0;
    end else begin
      frame_toggle_seen_q    <= frame_toggle_core;
      overflow_toggle_seen_q <= overflow_toggle_core;
      frame_event_q          <= frame_toggle_core ^ frame_toggle_seen_q;
      overflow_q             <= overflow_toggle_core ^ overflow_toggle_seen_q;
    end
  end

  assign frame_event = frame_event_q;
  assign overflow    = overflow_q;

  // FIFO read side with a head register
  logic [3:0]            read_bin_q;
  logic [3:0]            read_bin_next;
  logic                  entry_available;
  logic                  head_load;
  logic                  head_valid_q;
  logic [ENTRY_BITS-1:0] head_q;

  assign read_bin_next   = read_bin_q + 4'd1;
  assign entry_available = (read_gray_q != write_gray_core);
  assign head_load       = entry_available && (!head_valid_q || fifo_pop);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin_q   <= '0;
      read_gray_q  <= '0;
      head_valid_q <= 1'b0;
      head_q       <= '0;
    end else begin
      if (head_load) begin
        read_bin_q   <= read_bin_next;
        read_gray_q  <= read_bin_next ^ (read_bin_next >> 1);
        head_q       <= storage_q[read_bin_q[2:0]];
        head_valid_q <= 1'b1;
      end else if (fifo_pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  assign fifo_valid  = head_valid_q;
  assign fifo_slot   = head_q[26:24];
  assign fifo_sample = head_q[23:0];
  assign fifo_epoch  = head_q[27];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk_core) begin
    pop_needs_entry: assert (!(fifo_pop && !head_valid_q));
  end

endmodule
