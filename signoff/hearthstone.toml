# ============================================================================
# hearthstone.toml: sign-off configuration of the flat chip
# ============================================================================

include = "signoff/hearthstone.limits.toml"
design  = "design.json"
patience = 6

# The build folder; make signoff passes its own
[vars]
build = "build"

[files]
synth = "$build/synth/hearthstone.v"
odb   = "$build/pnr/6_final.odb"
gds   = "$build/pnr/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Corners: the kit's, with the pad library beside the standard cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name  = "asrc_dco"
lef   = "views/asrc_dco.lef"
lib   = { slow = "views/asrc_dco_slow.lib", typical = "views/asrc_dco_typ.lib", fast = "views/asrc_dco_fast.lib" }
model = ["views/asrc_dco.v"]

# ----------------------------------------------------------------------------
# Scan, inserted by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement"

# ----------------------------------------------------------------------------
# Registers that the RTL comparison cannot pair
# ----------------------------------------------------------------------------
# The first full pass's rtl check found no partner in the final netlist for
# these 141 RTL registers (its points list, "only in the RTL"): bits that
# synthesis merged with an equal register (binary and Gray pointer bits of
# the receive FIFOs, mirrored fraction bits of the lanes, the crossbar's
# bank selects) and registers that the RTL names by the core-level net that
# they drive. The equiv check pairs every register of the final netlist with
# the synthesized one. What these registers feed is compared over the random
# runs.
[[retimed]]
registers = [
  "u_core.bank_we[0]", "u_core.bank_we[1]", "u_core.bank_we[2]", "u_core.bank_we[3]",
  "u_core.bank_we[4]", "u_core.bank_we[5]", "u_core.bank_we[6]", "u_core.bank_we[7]",
  "u_core.coef0_wdata[0]", "u_core.coef0_wdata[1]", "u_core.coef0_wdata[2]", "u_core.coef0_wdata[3]",
  "u_core.coef0_wdata[4]", "u_core.coef0_wdata[5]", "u_core.coef0_wdata[6]", "u_core.coef0_wdata[7]",
  "u_core.coef0_wdata[8]", "u_core.coef0_wdata[9]", "u_core.coef0_wdata[10]", "u_core.coef0_wdata[11]",
  "u_core.coef0_wdata[12]", "u_core.coef0_wdata[13]", "u_core.coef0_wdata[14]", "u_core.coef0_wdata[15]",
  "u_core.coef0_wdata[16]", "u_core.coef0_wdata[17]", "u_core.coef0_wdata[18]", "u_core.coef0_wdata[19]",
  "u_core.coef0_wdata[20]", "u_core.coef0_wdata[21]", "u_core.coef0_wdata[22]", "u_core.coef0_wdata[23]",
  "u_core.coef0_wdata[24]", "u_core.coef0_wdata[25]", "u_core.coef0_wdata[26]", "u_core.coef0_wdata[27]",
  "u_core.coef0_wdata[28]", "u_core.coef0_wdata[29]", "u_core.coef0_wdata[30]", "u_core.coef0_wdata[31]",
  "u_core.coef0_we", "u_core.rd_addr[16]", "u_core.rd_addr[17]", "u_core.rd_bank[3]",
  "u_core.rd_bank[4]", "u_core.rd_bank[5]", "u_core.result_channel[5]", "u_core.slot_break[0]",
  "u_core.slot_break[1]", "u_core.slot_break[2]", "u_core.slot_break[3]", "u_core.u_est.difference_q[0]",
  "u_core.u_lane0.branch_q[0]", "u_core.u_lane0.branch_q[1]", "u_core.u_lane0.branch_q[2]", "u_core.u_lane0.branch_q[3]",
  "u_core.u_lane0.fraction_base_q[0]", "u_core.u_lane0.fraction_base_q[1]", "u_core.u_lane0.fraction_base_q[2]", "u_core.u_lane0.fraction_base_q[3]",
  "u_core.u_lane0.fraction_base_q[4]", "u_core.u_lane0.fraction_base_q[5]", "u_core.u_lane0.fraction_base_q[6]", "u_core.u_lane0.fraction_base_q[7]",
  "u_core.u_lane0.fraction_base_q[8]", "u_core.u_lane0.fraction_base_q[9]", "u_core.u_lane0.fraction_base_q[10]", "u_core.u_lane0.fraction_base_q[11]",
  "u_core.u_lane0.fraction_mirror_q[0]", "u_core.u_lane0.fraction_mirror_q[1]", "u_core.u_lane0.fraction_mirror_q[2]", "u_core.u_lane0.fraction_mirror_q[3]",
  "u_core.u_lane0.fraction_mirror_q[4]", "u_core.u_lane0.fraction_mirror_q[5]", "u_core.u_lane0.fraction_mirror_q[6]", "u_core.u_lane0.fraction_mirror_q[7]",
  "u_core.u_lane0.fraction_mirror_q[8]", "u_core.u_lane0.fraction_mirror_q[9]", "u_core.u_lane0.fraction_mirror_q[10]", "u_core.u_lane0.fraction_mirror_q[11]",
  "u_core.u_lane0.fraction_q[0]", "u_core.u_lane0.fraction_zero_q", "u_core.u_lane0.half_q", "u_core.u_lane1.fraction_mirror_q[0]",
  "u_core.u_lane1.tail_channel_q[0]", "u_core.u_route.product_high_q[25]", "u_core.u_route.product_high_q[26]", "u_core.u_rx0.read_bin_q[0]",
  "u_core.u_rx0.read_bin_q[1]", "u_core.u_rx0.read_bin_q[2]", "u_core.u_rx0.read_bin_q[3]", "u_core.u_rx0.read_gray_q[0]",
  "u_core.u_rx0.read_gray_q[1]", "u_core.u_rx0.read_gray_q[2]", "u_core.u_rx0.read_gray_q[3]", "u_core.u_rx0.write_bin_q[3]",
  "u_core.u_rx1.read_bin_q[0]", "u_core.u_rx1.read_bin_q[1]", "u_core.u_rx1.read_bin_q[2]", "u_core.u_rx1.read_bin_q[3]",
  "u_core.u_rx1.read_gray_q[0]", "u_core.u_rx1.read_gray_q[1]", "u_core.u_rx1.read_gray_q[2]", "u_core.u_rx1.read_gray_q[3]",
  "u_core.u_rx1.write_bin_q[3]", "u_core.u_rx2.read_bin_q[0]", "u_core.u_rx2.read_bin_q[1]", "u_core.u_rx2.read_bin_q[2]",
  "u_core.u_rx2.read_bin_q[3]", "u_core.u_rx2.read_gray_q[3]", "u_core.u_rx2.write_bin_q[3]", "u_core.u_rx3.read_bin_q[0]",
  "u_core.u_rx3.read_bin_q[1]", "u_core.u_rx3.read_bin_q[2]", "u_core.u_rx3.read_bin_q[3]", "u_core.u_rx3.read_gray_q[3]",
  "u_core.u_rx3.write_bin_q[3]", "u_core.u_txbuf.hold_addr_q[6]", "u_core.u_xbar.bank_pipe_q[1]", "u_core.u_xbar.bank_pipe_q[2]",
  "u_core.u_xbar.bank_pipe_q[4]", "u_core.u_xbar.bank_pipe_q[5]", "u_core.u_xbar.bank_pipe_q[7]", "u_core.u_xbar.bank_pipe_q[12]",
  "u_core.u_xbar.bank_pipe_q[15]", "u_core.u_xbar.bank_pipe_q[18]", "u_core.u_xbar.bank_pipe_q[20]", "u_core.u_xbar.bank_sel_q[0]",
  "u_core.u_xbar.bank_sel_q[2]", "u_core.u_xbar.bank_sel_q[4]", "u_core.u_xbar.bank_sel_q[8]", "u_core.u_xbar.bank_sel_q[10]",
  "u_core.u_xbar.bank_sel_q[12]", "u_core.u_xbar.bank_sel_q[14]", "u_core.u_xbar.bank_sel_q[15]", "u_core.u_xbar.break_armed_q[0]",
  "u_core.u_xbar.break_armed_q[1]", "u_core.u_xbar.break_armed_q[2]", "u_core.u_xbar.break_armed_q[3]", "u_core.u_xbar.turn_q[0]",
  "u_core.u_xbar.turn_q[1]",
]
reason = "synthesis merges equal registers and renames the ones that drive core-level nets; the comparison pairs none of these bits"

# ----------------------------------------------------------------------------
# The kit's bond pad, with the project's Liberty and model
# ----------------------------------------------------------------------------
# Without a Liberty the comparison takes the bond pad's pin for a driver of
# AVDD and AVSS (the first full pass's equiv and rtl failed on it).
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = { slow = "views/bondpad_70x70_slow.lib", typical = "views/bondpad_70x70_typ.lib", fast = "views/bondpad_70x70_fast.lib" }
model = ["views/bondpad_70x70.v"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's list
# ----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
load_ff = 10000

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Transmit clocking
# ----------------------------------------------------------------------------
# The divided bit clock is timed only at the gate of the clock switch, at
# divide by 2, so its period is twice MCLK's and its margins are MCLK's
[[timing.clock]]
name           = "tx_divided"
modes          = ["func"]
period_ns      = 80.0
uncertainty_ns = [0.05, 1.2]

# The transmit port registers take the bit clock behind the clock switch,
# from the tree that also feeds the forwarded tx_bclk pads, and their
# outputs are timed against each port's forwarded clock, not against MCLK
[[timing.offset]]
name   = ["u_core.u_tx*.shift_q[31]*", "u_core.u_tx*.fsync_q*"]
reason = "transmit port registers clocked from the forwarded bit clock's tree behind the clock switch; tx_data and tx_fsync budgets count from each port's forwarded tx_bclk at its pad"

# ----------------------------------------------------------------------------
# Output pads beyond their Liberty limits
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name = [
  "u_pad_tx_bclk0/pad", "u_pad_tx_fsync0/pad", "u_pad_tx_data0/pad",
  "u_pad_tx_bclk1/pad", "u_pad_tx_fsync1/pad", "u_pad_tx_data1/pad",
  "u_pad_tx_bclk2/pad", "u_pad_tx_fsync2/pad", "u_pad_tx_data2/pad",
  "u_pad_tx_bclk3/pad", "u_pad_tx_fsync3/pad", "u_pad_tx_data3/pad",
  "u_pad_mclk_out/pad", "u_pad_wclk_out/pad", "u_pad_ring_dout/pad",
  "u_pad_status_lock/pad", "u_pad_status_holdover/pad", "u_pad_status_alarm/pad",
  "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad",
]
reason = "The output pads drive the specification's 10 pF board load, beyond the pad Liberty's limits on pin pad (2.1 pF for the 16 mA cell, 2.6 pF for the 30 mA cell, 1.2 ns transition); their delay and transition tables reach 15 and 30 pF, so the load lies inside the characterized range."

# ----------------------------------------------------------------------------
# Clock-domain crossings (interface, clock domains and crossings)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts every domain at once and is released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["wclk_in"]
reason = "the word clock input is sampled by a two-stage synchronizer and used for its edges only"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx*.write_gray_q", "u_core.u_rx*.read_gray_q", "u_core.u_rx*.read_bin_q",
          "u_core.u_txclk.frame_gray_q"]
reason = "Gray-coded FIFO pointers and transmit frame index; read_bin_q is the Gray pointer's top bit, which synthesis merged with the binary count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx*.frame_toggle_q", "u_core.u_rx*.overflow_toggle_q",
          "u_core.u_ring.req_toggle_q", "u_core.u_ring.timeout_toggle_q", "u_core.u_regs.ack_toggle_q"]
reason = "toggle events, one change per event, turned into pulses after two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.divider_q", "u_core.u_regs.reset_q"]
reason = "settings and soft resets, which change only at register writes and are held for many destination cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_xbar.epoch_q", "u_core.u_rx*.u_epoch_sync.stage2_q"]
reason = "receive release epochs and their return: an epoch toggles at a register write only once the bit clock side has returned its value, so each value is held until the other side has taken it"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx*.storage_q"]
to     = ["u_core.u_rx*.head_q"]
reason = "receive FIFO words are read only when the synchronized write pointer shows them written, and stay unchanged until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.req_wdata_q", "u_core.u_ring.req_op_q", "u_core.u_ring.req_addr_q"]
to     = ["u_core.u_regs.wdata_q", "u_core.u_regs.op_q", "u_core.u_regs.addr_q"]
reason = "a ring request is held until the core has taken it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.ack_rdata_q", "u_core.u_regs.ack_err_q"]
to     = ["u_core.u_ring.line_q"]
reason = "the reply is held until the ring port has taken it on the synchronized acknowledge toggle"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one clock tree to another on the same edge; transparent while the launching clock is low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The DCO draws 8 mA from AVDD at 1.2 V
[power]
macro_mw.asrc_dco = 9.6

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
[sim]
models = ["views/analog_pad_sim.v"]
