# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

set_units -time ns -capacitance pF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the test clock muxes give every domain the core clock pad, and
# scan flops take the previous flop of their chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The timer keeps a mux's deselected data arc live under case analysis, so the
# functional clock inputs of the test clock muxes are cut by hand, and so is
# the divided bit clock at the bit clock's OR, since test mode gates it off.
set_disable_timing -from A0 -to X [get_cells {u_core.u_mclk_mux.u_cell u_core.u_ringclk_mux.u_cell u_core.u_rxclk_mux*.u_cell}]
set_disable_timing -from B -to X [get_cells u_core.u_txclk.u_bclk_or.u_cell]

# The tester holds the pad reset released for the whole shift sequence. In
# test mode it would otherwise reach every register's reset pin directly.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2   [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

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
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  -clock scan_clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  -clock scan_clk -min  0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min  0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# These inputs reach only the functional data pins of scan flops, which
# scan_en deselects during shift. They are bounded by one shift period, and
# hold is not checked.
set functional_inputs [get_ports {rx_fsync[*] rx_data[*] wclk_in ring_din}]
set_input_delay -clock scan_clk 0.0 $functional_inputs
set_max_delay -ignore_clock_latency 40.0 -from $functional_inputs
set_false_path -hold -from $functional_inputs

# Functional outputs, the forwarded clocks among them, follow the shift and
# the tester does not strobe them. They are bounded by one shift period, and
# hold is not checked.
set functional_outputs [get_ports {tx_bclk[*] tx_fsync[*] tx_data[*] mclk_out wclk_out status_* ring_dout}]
set_max_delay -ignore_clock_latency 40.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# ----------------------------------------------------------------------------
# Functional data pins
# ----------------------------------------------------------------------------

# Every register is a scan register, and scan_en selects its scan input, so
# no register samples its D pin during shift. The kit's views give D a hold
# check in every state, which the repair would meet with delay on nets that
# the functional paths share. Hold on D is therefore not checked here. The
# scan shift simulation, which shifts patterns through all four chains with
# scan_en at 1, fails if any register took D.
set scan_registers [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set_false_path -hold -to [get_pins -of_objects $scan_registers -filter "lib_pin_name == D"]
