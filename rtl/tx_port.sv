// ============================================================================
// tx_port.sv  TDM8 transmit serializer
// ============================================================================

module tx_port (
  input  logic        bclk,
  input  logic        rst_n,
  input  logic        slot_load,
  input  logic        frame_start,
  input  logic [23:0] slot_sample,
  input  logic        soft_rst,
  input  logic        cut,
  output logic        tx_data,
  output logic        tx_fsync
);

  // Launch on the falling edge of the forwarded bit clock, so that every
  // change at the pad sits half a bit period away from the far end's sampling
  // edge. slot_sample comes from the MCLK side and is stable from mid-slot
  // until after the load edge. A cut holds the pad low until the next load.
  logic [31:0] shift_q;
  logic        fsync_q;

  always_ff @(negedge bclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
      fsync_q <= 1'b0;
    end else if (slot_load) begin
      shift_q <= soft_rst ? 32'd0 : {slot_sample, 8'd0};
      fsync_q <= frame_start && !soft_rst;
    end else begin
      shift_q <= {shift_q[30] && !cut, shift_q[29:0], 1'b0};
      fsync_q <= 1'b0;
    end
  end

  assign tx_data  = shift_q[31];
  assign tx_fsync = fsync_q;

endmodule
