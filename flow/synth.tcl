# ============================================================================
# synth.tcl  Yosys synthesis of the flat chip
# ============================================================================

yosys -import

set top        hearthstone
set out        [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib   $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_libs  [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

file mkdir $out

# ----------------------------------------------------------------------------
# Cells, macros and pads as black boxes
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
read_liberty -lib $pad_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# Yosys reads no pg_pin from Liberty, and the top connects the DCO's avdd and
# avss, so the DCO's port list comes from its stub.
read_verilog -lib views/asrc_dco_stub.v

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_slang --threads $threads --top $top --ignore-assertions \
  {*}[lsort [glob rtl/*.sv]]

hierarchy -check -top $top

# Pads whose core side drives nothing yet, such as the scan inputs before
# the chains are stitched, stay in the netlist.
setattr -set keep 1 t:sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The adders keep Yosys's own Brent-Kung carries. Kogge-Stone carries took
# 7,182 um2 more at synthesis and 0.13 ns less on the core clock at
# placement, which the repair after routing gave back (run record Receive
# Window Mends). Booth multipliers were tried for the lanes and left out:
# they saved 3% of the area but took 0.7 ns from the lanes' slack.
yosys proc
flatten
opt_clean

# Each output pad keeps a register of its own. Flat synthesis would
# otherwise merge equal registers, such as the four transmit frame syncs, into
# one flop that cannot sit beside all four pads.
setattr -set keep 1 t:sg13g2_IOPadOut* {%ci1:+[c2p]} %ci1 {t:$*dff*} %i

# Both lanes start each round with the same phase, so their branch and
# fraction registers would merge as well, and one lane would then read them
# from across the crossbar (0.36 ns of setup on the third pass).
set lane_phase_registers {w:u_core.u_lane*.branch_q w:u_core.u_lane*.fraction_* %u
  w:u_core.u_lane*.half_q %u {%ci1:+[Q]} {t:$*dff*} %i}
select -assert-count 12 {*}$lane_phase_registers
setattr -set keep 1 {*}$lane_phase_registers

# Both lanes register the same coefficient write (data and write enable)
# for their own macro. Merged, one lane's registers drove the other lane's
# macro across the die: 41 nets with 346 wire and hold buffers on release
# 1.1 (run record Release 1.2, where the area went).
set lane_coef_registers {w:u_core.u_lane*.coef_wdata_q w:u_core.u_lane*.coef_we_q %u
  {%ci1:+[Q]} {t:$*dff*} %i}
select -assert-count 4 {*}$lane_coef_registers
setattr -set keep 1 {*}$lane_coef_registers

synth -top $top -flatten -noabc -run coarse:check

# Undriven and multiply driven nets, before setundef ties them off
tee -q -o $out/check_rtl.txt check

# Registers take the names of the nets they drive, so that equivalence
# checks and timing reports show their RTL names.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The clock gates are instantiated in the RTL only, and the pads never serve
# as buffers. dfrbp_2 is left out as the platform does.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# ABC maps for delay against the core clock period. Its buffering and
# upsizing steps are left out, because the flow buffers and sizes after
# placement, where wire loads are known. ABC's upsizing sized gates for a
# fixed 6 fF load (1,234 um2 at synthesis).
set period_ps 8700
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

abc -D $period_ps -liberty $cell_lib {*}$dont_use -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;dnsize -c"

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

# One tie cell of each kind drives every constant, so the flow must spread
# them (repair_tie_fanout) before placement.
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out/check.txt check -mapped
check -assert -mapped

set stat_libs [list -liberty $cell_lib -liberty $pad_lib -liberty views/asrc_dco_slow.lib]
foreach lib $sram_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$stat_libs

# Logic alone, without pads, buffers and ties
select -set logic t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_buf_* %d t:sg13g2_tie* %d
tee -q -a $out/stat.txt stat -liberty $cell_lib @logic
select -clear

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
