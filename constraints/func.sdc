# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

set_units -time ns -capacitance pF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the test clock muxes pass the functional clocks, the reset
# synchronizers are in the reset path, and scan flops take functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer keeps a mux's deselected data arc live under case analysis, so the
# test inputs of the clock muxes and reset bypasses are cut by hand. Without
# this the core clock reaches every other domain and the raw pad reset every
# register.
set_disable_timing -from A1 -to X [get_cells {u_core.u_mclk_mux.u_cell u_core.u_ringclk_mux.u_cell u_core.u_rxclk_mux*.u_cell}]
set_disable_timing -from A1 -to X [get_cells {u_core.u_rst_*.u_bypass.u_cell}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.70 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# MCLK and the forwarded clocks
# ----------------------------------------------------------------------------

# MCLK is the DCO's own oscillator, so it starts on the macro's output pin.
create_clock -name mclk -period 40.0 [get_pins u_dco/mclk]

# Transmit timing is signed off at divide by 1, the fastest setting, so the
# divided clock is cut where it joins the bit clock's OR. Both gates of the
# clock switch are timed. MCLK's gate is checked against MCLK, and the
# divided gate against a divided clock on its clock pin at divide by 2, the
# shortest divided period. The tree builder stops on a clock that starts at
# a register's load, so the flow reads this clock only once the trees exist.
set_disable_timing -from B -to X [get_cells u_core.u_txclk.u_bclk_or.u_cell]
if {![info exists ::building_clock_tree]} {
  create_generated_clock -name tx_divided -source [get_pins u_dco/mclk] -divide_by 2 \
    [get_pins u_core.u_txclk.u_divided_gate.u_cell/CLK]
  set_clock_uncertainty -setup 1.2   [get_clocks tx_divided]
  set_clock_uncertainty -hold  0.050 [get_clocks tx_divided]
}

create_generated_clock -name mclk_out -source [get_pins u_dco/mclk] -divide_by 1 [get_ports mclk_out]
create_generated_clock -name tx_bclk0 -source [get_pins u_dco/mclk] -divide_by 1 [get_ports {tx_bclk[0]}]
create_generated_clock -name tx_bclk1 -source [get_pins u_dco/mclk] -divide_by 1 [get_ports {tx_bclk[1]}]
create_generated_clock -name tx_bclk2 -source [get_pins u_dco/mclk] -divide_by 1 [get_ports {tx_bclk[2]}]
create_generated_clock -name tx_bclk3 -source [get_pins u_dco/mclk] -divide_by 1 [get_ports {tx_bclk[3]}]

set_clock_uncertainty -setup 1.2   [get_clocks {mclk mclk_out tx_bclk0 tx_bclk1 tx_bclk2 tx_bclk3}]
set_clock_uncertainty -hold  0.050 [get_clocks {mclk mclk_out tx_bclk0 tx_bclk1 tx_bclk2 tx_bclk3}]

# ----------------------------------------------------------------------------
# Receive bit clocks
# ----------------------------------------------------------------------------

create_clock -name rx_bclk0 -period 40.0 [get_ports {rx_bclk[0]}]
create_clock -name rx_bclk1 -period 40.0 [get_ports {rx_bclk[1]}]
create_clock -name rx_bclk2 -period 40.0 [get_ports {rx_bclk[2]}]
create_clock -name rx_bclk3 -period 40.0 [get_ports {rx_bclk[3]}]

set_clock_uncertainty -setup 1.2   [get_clocks {rx_bclk0 rx_bclk1 rx_bclk2 rx_bclk3}]
set_clock_uncertainty -hold  0.050 [get_clocks {rx_bclk0 rx_bclk1 rx_bclk2 rx_bclk3}]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0   [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The DCO's views carry one figure at every corner and the analog pads have
# fixed arcs, so both are timed as typical-only views with 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_cells u_dco]
set_timing_derate -late  1.10 -cell_delay [get_cells u_dco]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Receive ports
# ----------------------------------------------------------------------------

# The far end changes data and frame sync on the falling bit clock edge
foreach port {0 1 2 3} {
  set inputs [get_ports [list "rx_data\[$port\]" "rx_fsync\[$port\]"]]
  set_input_delay -clock rx_bclk$port -clock_fall -max 18.0 $inputs
  set_input_delay -clock rx_bclk$port -clock_fall -min  0.0 $inputs
}

# ----------------------------------------------------------------------------
# Transmit ports
# ----------------------------------------------------------------------------

# Budgets count from each port's own forwarded bit clock
foreach port {0 1 2 3} {
  set outputs [get_ports [list "tx_data\[$port\]" "tx_fsync\[$port\]"]]
  set_output_delay -clock tx_bclk$port -max 16.0 $outputs
  set_output_delay -clock tx_bclk$port -min  0.0 $outputs
}

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set_input_delay  -clock ring_clk -max 50.0 [get_ports ring_din]
set_input_delay  -clock ring_clk -min  0.0 [get_ports ring_din]
set_output_delay -clock ring_clk -max 50.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min  0.0 [get_ports ring_dout]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In functional mode the scan inputs reach only scan data pins, which scan_en
# deselects. They are bounded by one core clock period, and hold is not
# checked.
set_input_delay -clock clk_core 0.0 [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 8.70 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Each scan output repeats a functional register, which nobody reads in this
# mode. It is bounded by one core clock period, and hold is not checked. The
# outputs stay tied low until the flow swaps in scan flops, so the bound is
# set only once they exist.
if {[llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]} {
  set_max_delay -ignore_clock_latency 8.70 -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------

# The reset and the word clock input enter two-flop synchronizers in the
# core. Their route is bounded by one core clock period, and hold is not
# checked because the synchronizer absorbs any arrival time.
set_input_delay -clock clk_core 0.0 [get_ports {rst_n wclk_in}]
set_max_delay -ignore_clock_latency 8.70 -from [get_ports {rst_n wclk_in}]
set_false_path -hold -from [get_ports {rst_n wclk_in}]

# Status pins change from core registers and are read by the board without
# a clock. They are bounded by one core clock period, with hold not checked.
set_max_delay -ignore_clock_latency 8.70 -to [get_ports {status_lock status_holdover status_alarm}]
set_false_path -hold -to [get_ports {status_lock status_holdover status_alarm}]

# The word clock output is a divided MCLK that the board takes as a clock of
# its own. It is bounded by one MCLK period, with hold not checked.
set_max_delay -ignore_clock_latency 40.0 -to [get_ports wclk_out]
set_false_path -hold -to [get_ports wclk_out]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing ends in a two-flop synchronizer, or is a FIFO word or held
# register that a synchronized pointer or toggle qualifies. Only the route is
# timed, bounded by one period of the faster clock, and hold is not checked.
foreach domain {mclk rx_bclk0 rx_bclk1 rx_bclk2 rx_bclk3 ring_clk} {
  set_max_delay -ignore_clock_latency 8.70 -from [get_clocks clk_core] -to [get_clocks $domain]
  set_max_delay -ignore_clock_latency 8.70 -from [get_clocks $domain] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $domain]
  set_false_path -hold -from [get_clocks $domain] -to [get_clocks clk_core]
}
