# ============================================================================
# cts.tcl  Clock trees, timing repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stage runs in three sessions: "tree", "repair" and "shift". Once the
# tree builder has buffered the DCO's MCLK output, the timer of that session
# finds no arrival at any MCLK register, while a session that reads the tree
# back from disk times it correctly. The last session repairs hold in scan
# shift mode, which one session cannot time beside the functional mode.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]

set start_time [clock seconds]
switch $step {
  tree   {
    set ::building_clock_tree 1
    load_stage $build_dir/3_place.odb
  }
  repair { load_stage $build_dir/4_1_tree.odb }
  shift  {
    set sdc_file $project_root/constraints/shift.sdc
    set ::clock_tree_built 1
    load_stage $build_dir/4_2_repair.odb
  }
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Scan shift hold
# ----------------------------------------------------------------------------

# In shift mode every domain takes the core clock through its test mux, so
# the receive domains see their 2 ns of insertion against the core domain.
# The functional paths from core registers into receive synchronizers then
# miss hold by about 2.2 ns. Delay on them costs nothing in functional mode,
# where these crossings only have an upper bound.
if {$step eq "shift"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  repair_timing -hold -hold_margin 0.1
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement

  set report [open $report_dir/cts.rpt a]
  puts $report [format "%-24s %.3f ns before repair, %.3f ns after" "shift hold slack" $before \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/cts_shift_hold.rpt

  write_db $build_dir/4_cts.odb
  exit
}

# Scan enable stays free in the flow, so that shift paths are timed too
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock tree helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Clock pins and tree nets below a net, through buffers, inverters and
# clock gates (a tree stops at a mux, which starts a domain of its own)
proc tree_below {net} {
  set sinks {}
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master] || \
          ([string match sg13g2_*lgcp_1 $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend nets $next
          lappend queue $next
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $nets]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Late arrival at the slow corner and early arrival at the fast corner
proc arrival_slow {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}
proc arrival_fast {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
}

# Mean of the finite values; a pin that no clock reaches reads as infinite
proc mean {values} {
  set finite [lmap value $values {expr {abs($value) < 1.0e3 ? $value : [continue]}}]
  if {[llength $finite] < [llength $values]} {
    puts "mean: [expr {[llength $values] - [llength $finite]}] of [llength $values] pins without an arrival"
  }
  return [expr {[tcl::mathop::+ {*}$finite] / double([llength $finite])}]
}

# Where each clock's tree starts: its pad, or the mux that selects it
set clock_roots {
  clk_core  u_pad_clk_core/p2c
  mclk      u_core.u_mclk_mux.u_cell/X
  tx_bclk   u_core.u_txclk.u_bclk_or.u_cell/X
  rx_bclk0  u_core.u_rxclk_mux0.u_cell/X
  rx_bclk1  u_core.u_rxclk_mux1.u_cell/X
  rx_bclk2  u_core.u_rxclk_mux2.u_cell/X
  rx_bclk3  u_core.u_rxclk_mux3.u_cell/X
  ring_clk  u_core.u_ringclk_mux.u_cell/X
}

proc root_net {clock} {
  set pin [dict get $::clock_roots $clock]
  return [[[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
}

# ----------------------------------------------------------------------------
# Clock pins held off the tree builder
# ----------------------------------------------------------------------------

# The tree builder would put the SRAM and DCO clock pins and the test inputs
# of the clock muxes into one macro tree across the die, and it stops in its
# latency balancing on the pads of the forwarded clocks. These pins are
# detached here and hung on the built trees in the second session, at chosen
# arrivals. The MCLK output pad goes back on its mux at once.
proc held_clock_pins {} {
  set pins {}
  foreach port {0 1 2 3} {
    lappend pins [[$::block findInst u_pad_tx_bclk$port] findITerm c2p]
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK clk}} {
          lappend pins $iterm
        }
      }
    }
  }
  foreach name {mclk_mux ringclk_mux rxclk_mux0 rxclk_mux1 rxclk_mux2 rxclk_mux3} {
    lappend pins [[$::block findInst u_core.u_$name.u_cell] findITerm A1]
  }
  return $pins
}

if {$step eq "tree"} {
  set mclk_out_pin    [[$block findInst u_pad_mclk_out] findITerm c2p]
  set mclk_out_driver [driver_of [$mclk_out_pin getNet]]
  $mclk_out_pin disconnect
  foreach iterm [held_clock_pins] {
    $iterm disconnect
  }

  # Clock tree synthesis
  # The transmit flops take the inverted bit clock. Each gets its own
  # inverter, so that the tree is built above the inverters.
  repair_clock_inverters

  # The MCLK mux stays where the floorplan put it, over the DCO's mclk pin.
  # Left free, the tree builder moved it to the middle of its 179 sinks,
  # 1.1 mm away, which loaded the pin with 411 fF (its view allows 100 fF)
  # and left the MCLK reset synchronizer on 1 mm leaf nets (second pass).
  set mclk_mux [$block findInst u_core.u_mclk_mux.u_cell]
  $mclk_mux setPlacementStatus FIRM

  # The bit clock's OR stays beside its two clock gates, where the placer
  # put it. Left free, the tree builder moved it to the middle of its sinks,
  # 745 um from the MCLK gate, whose output then drove that wire alone
  # (0.24 pF, 1.24 ns of slew at the slow corner) and put the transmit port
  # registers 1.76 ns after the mean MCLK register (run record Converter
  # Mends).
  set bclk_or [$block findInst u_core.u_txclk.u_bclk_or.u_cell]
  $bclk_or setPlacementStatus FIRM

  # Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters
  # have at most 8 sinks. Leaf clusters up to 150 um wide gave the core
  # tree its smallest spread (0.50 ns at the slow corner against 0.67 to
  # 0.77 ns for 100 um and 60 um). The builder's own balancing of macro
  # against register trees is turned off, since it stops on the bit clock
  # mux, and the macros are hung by hand.
  #
  # Buffer sizes (run record Release 1.2, clock trees): with buf_16 allowed
  # the builder put 487 of them on the levels above the leaves, most
  # driving one or two buffers, and a buf_8 on each of 826 leaves, 41,573
  # um2 in all. Trial trees on release 1.1's placement, timed there on the
  # placement estimate: buf_8 above the leaves took the trees to 30,970
  # um2 with a core insertion of 2.27 to 2.78 ns; buf_4 at the leaves as
  # well, to 23,477 um2; and buffers 300 um apart rather than 200, to
  # 21,306 um2 with a core insertion of 2.01 to 2.50 ns, against 2.17 to
  # 2.66 ns for the release 1.1 tree. A buf_4 leaf drives its 8 sinks with
  # a mean clock-pin slew of 86 ps at the slow corner (51 ps before).
  clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 150 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -distance_between_buffers 300 \
    -dont_use_dummy_load \
    -no_insertion_delay \
    -repair_clock_nets

  $mclk_mux setPlacementStatus PLACED
  $bclk_or setPlacementStatus PLACED
  lassign [$bclk_or getLocation] or_x or_y
  foreach gate {u_mclk_gate u_divided_gate} {
    lassign [[$block findInst u_core.u_txclk.$gate.u_cell] getLocation] gate_x gate_y
    puts [format "bit clock OR to %s: %.1f um" $gate \
      [expr {double(abs($gate_x - $or_x) + abs($gate_y - $or_y)) / $dbu}]]
  }

  # Checkpoint for the second session
  $mclk_out_pin connect [$mclk_out_driver getNet]
  global_connect
  write_db $build_dir/4_1_tree.odb
  exit
}

set tapped_pins [held_clock_pins]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Receive clock insertion
# ----------------------------------------------------------------------------

# The capture registers sit at the pads and the receive window is 2.0 ns, so
# every receive tree is delayed by about 2 ns at its root, after the test
# mux, by a chain of delay cells. The first cell's delay sets their number.
set rx_insertion 2.0
set delay_cell   sg13g2_dlygate4sd3_1

proc add_delay_cell {port} {
  set mux [$::block findInst u_core.u_rxclk_mux$port.u_cell]
  insert_buffer -net [[root_net rx_bclk$port] getName] -buffer_cell $::delay_cell \
    -location [lmap value [$mux getLocation] {expr {double($value) / $::dbu}}] \
    -buffer_name rx${port}_delay -net_name rx${port}_delay_net
}

foreach port {0 1 2 3} {
  set tree_root($port) [lindex [lindex [tree_below [root_net rx_bclk$port]] 1] 1]
  set rx_before($port) [arrival_slow [driver_of $tree_root($port)]]
  add_delay_cell $port
}
estimate_parasitics -placement
foreach port {0 1 2 3} {
  set cell_delay [expr {[arrival_slow [driver_of $tree_root($port)]] - $rx_before($port)}]
  set cells [expr {max(1, round($rx_insertion / $cell_delay))}]
  for {set cell 1} {$cell < $cells} {incr cell} {
    add_delay_cell $port
  }
}
estimate_parasitics -placement
foreach port {0 1 2 3} {
  puts [format "rx_bclk%d: %.2f ns added at the slow corner" $port \
    [expr {[arrival_slow [driver_of $tree_root($port)]] - $rx_before($port)}]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A clock gate ends up as a leaf of the core tree, with its own tree below
# it, so its registers come late by that tree's insertion. Each gate is moved
# up the core tree by that amount.
proc register_mean {sinks} {
  set arrivals {}
  foreach sink $sinks {
    if {![[[$sink getInst] getMaster] isBlock]} {
      lappend arrivals [arrival_slow $sink]
    }
  }
  return [mean $arrivals]
}

# Nets driven by a tree buffer, not inverted
proc buffered_nets {clock} {
  set nets {}
  foreach net [lindex [tree_below [root_net $clock]] 1] {
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# A tap far from the pin stretches a leaf net across the die and slows the
# edges of every sink on it, so taps are sought within tap_reach of the pin
# first, and a millimetre of wire weighs as much as 1 ns of arrival.
set tap_reach 250.0

proc best_tap {nets x y target delay} {
  foreach reach [list $::tap_reach 1.0e9] {
    set best ""
    set best_cost 1e9
    foreach net $nets {
      set driver [driver_of $net]
      if {[llength [$net getITerms]] > $::max_fanout} { continue }
      lassign [pin_location $driver] net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::dbu)}]
      if {$distance > $reach} { continue }
      if {$target eq ""} {
        set cost $distance
      } else {
        # A net that no clock reaches has no finite arrival and is passed over
        set driver_arrival [arrival_slow $driver]
        if {![string is double -strict $driver_arrival] || abs($driver_arrival) > 1.0e3} { continue }
        set arrival [expr {$driver_arrival + $delay + 1.3e-4 * $distance}]
        set cost [expr {abs($arrival - $target) + 1.0e-3 * $distance}]
      }
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return $best
}

lassign [tree_below [root_net clk_core]] core_sinks core_nets
set gates {}
foreach net $core_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
        [string match sg13g2_*lgcp_1 [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
}
set gated_sinks {}
foreach gate $gates {
  lappend gated_sinks {*}[lindex [tree_below [output_net $gate]] 0]
}
set free_sinks [lmap sink $core_sinks {expr {$sink in $gated_sinks ? [continue] : $sink}}]
set free_mean [register_mean $free_sinks]

# The wire to the new tap is only estimated at first, so each gate is hung
# a second time with its target corrected by the miss of the first.
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set insertion [expr {[register_mean [lindex [tree_below [output_net $gate]] 0]] - [arrival_slow $clock_pin]}]
  set target    [expr {$free_mean - $insertion}]
  set aim       $target
  lassign [pin_location $clock_pin] x y
  foreach attempt {1 2} {
    set tap [best_tap [buffered_nets clk_core] $x $y $aim 0.0]
    $clock_pin disconnect
    $clock_pin connect $tap
    estimate_parasitics -placement
    set aim [expr {$aim - ([arrival_slow $clock_pin] - $target)}]
  }
  puts [format "%s: %.2f ns below the gate, hung at %.2f ns for %.2f ns" [$gate getName] \
    $insertion [arrival_slow $clock_pin] $target]
}

# ----------------------------------------------------------------------------
# Macro and test clock pins
# ----------------------------------------------------------------------------

# Each detached pin is hung on the tree net whose arrival comes closest to
# its target, with distance as a tie-breaker. Macro pins get a buffer of
# their own beside the pin.
#
# SRAMs are clocked 0.5 ns ahead of their domain's registers. That gives
# their read paths and input hold that much more room, taken from the
# address setup, which has about 5 ns to spare.
#
# The DCO is clocked with the registers at its halo, since its port leaves
# under 3 ns each way.
#
# Each transmit bit clock leaves at the arrival of its port's registers, so
# that data and forwarded clock start out together. Hold at the board is not
# at risk, as data changes half a period after the sampling edge.
#
# The test inputs of the clock muxes only matter in shift mode and go on the
# nearest net.
set sram_lead    0.5
set local_buffer sg13g2_buf_8
set buffer_delay 0.2

# A macro's buffer stands outside its keep-out (30 um), beyond the pin edge
set buffer_offset 36.0

foreach clock {clk_core mclk tx_bclk} {
  set tree_nets($clock) [buffered_nets $clock]
}
set core_mean [register_mean [lindex [tree_below [root_net clk_core]] 0]]
set mclk_mean [register_mean [lindex [tree_below [root_net mclk]] 0]]

# DCO port registers: the launch flops of its inputs and the capture flops
# of its outputs
set halo_arrivals {}
foreach iterm [[$block findInst u_dco] getITerms] {
  if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
  set register_pin [expr {[$iterm isInputSignal] ? "Q" : "D"}]
  foreach other [[$iterm getNet] getITerms] {
    set clock_pin [[$other getInst] findITerm CLK]
    if {[[$other getMTerm] getName] eq $register_pin && $clock_pin ne "NULL"} {
      lappend halo_arrivals [arrival_slow $clock_pin]
    }
  }
}
set halo_mean [mean $halo_arrivals]

# Transmit registers of each port, at the input of their clock inverters
foreach port {0 1 2 3} {
  set arrivals {}
  foreach sink [lindex [tree_below [root_net tx_bclk]] 0] {
    if {[string match u_core.u_tx$port.* [[$sink getInst] getName]]} {
      set inverter [[driver_of [$sink getNet]] getInst]
      lappend arrivals [arrival_slow [$inverter findITerm A]]
    }
  }
  set tx_mean($port) [mean $arrivals]
}

set taps {}
foreach iterm $tapped_pins {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  lassign [pin_location $iterm] x y
  if {[regexp {^u_pad_tx_bclk(\d)$} [$inst getName] -> port]} {
    set tap [best_tap $tree_nets(tx_bclk) $x $y $tx_mean($port) 0.0]
    $iterm connect $tap
    lappend taps [list $iterm $tx_mean($port)]
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    $iterm connect [best_tap $tree_nets(clk_core) $x $y "" 0.0]
    lappend taps [list $iterm ""]
    continue
  }
  switch $pin {
    B_CLK   { set clock mclk;     set target [expr {$mclk_mean - $sram_lead}] }
    clk     { set clock clk_core; set target $halo_mean }
    default { set clock clk_core; set target [expr {$core_mean - $sram_lead}] }
  }
  set tap [best_tap $tree_nets($clock) $x $y $target $buffer_delay]
  set buffer_name "[string map {. _} [$inst getName]]_${pin}_clkbuf"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $local_buffer] $buffer_name]
  set local_net [odb::dbNet_create $block "${buffer_name}_net"]
  $local_net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $local_net
  $iterm connect $local_net
  set box [$inst getBBox]
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + round($buffer_offset * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round($buffer_offset * $dbu)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend taps [list $iterm $target]
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again now that it exists.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at the slow corner and hold
# at both. Long wires read slower on global routes than on the placement
# estimate, so setup is repaired with 0.3 ns to spare. The hold margin covers
# the step from placement to extracted parasitics.
set setup_margin 0.3
set hold_margin  0.05

# The transmit outputs are timed against their forwarded bit clocks. With
# both corners loaded the timer takes that clock's latency from the fast
# corner and the data's from the slow one, a miss of about 2.7 ns that one
# corner alone does not show. Repair is kept off these outputs, which are
# judged one corner at a time instead.
set tx_outputs [get_ports {tx_data[*] tx_fsync[*]}]
set_false_path -to $tx_outputs

# The test mode net is held constant in the functional constraints, which
# hides its slew from repair, so it is freed for the electrical repair.
# Wires longer than 1 mm are buffered. The limit was 250 um while single
# gates on 500 um nets of the crossbar read path missed by 3.4 ns after
# routing (placement estimates give such a wire a third of the capacitance
# that extraction finds); those paths crossed the die then. At 250 um the
# limit put 3,270 buffers (47,000 um2) on release 1.1's nets whatever their
# slack. On release 1.2's timing-driven placement, trials of 250, 400, 600
# and 1,000 um and no limit, each timed on global routes after the route
# stage's repair, gave the core clock -0.52, -0.30, -0.32, -0.42 and
# -0.40 ns for 863,542, 846,735, 840,388, 831,857 and 829,344 um2
# of cells (run record Release 1.2, wire buffers), so setup repair now
# buffers what timing needs.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Setup repair can string single buffers into chains that only add delay
# (14 in a row on one lane path). The chains are taken out and the paths
# repaired once more.
proc buffer_chains {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    set input_net [[$inst findITerm A] getNet]
    set driver [driver_of $input_net]
    if {$driver ne "" && [string match rebuffer* [[$driver getInst] getName]] && \
        [llength [$input_net getITerms]] == 2} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set chained [buffer_chains]
puts "buffers in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

repair_timing -hold -hold_margin $hold_margin

unset_path_exceptions -to $tx_outputs

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $report_dir/cts.rpt w]
puts $report [format "%-12s %6s %9s %9s %9s %9s %9s" clock sinks "slow min" "slow max" "slow mean" "fast min" "fast max"]
foreach name [dict keys $clock_roots] {
  lassign [tree_below [root_net $name]] sinks nets
  set slow {}
  set fast {}
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock] || [[$sink getMTerm] getName] eq "GATE_N"} { continue }
    # Registers on an inverted clock are read at their inverter's input
    set inverter [[driver_of [$sink getNet]] getInst]
    if {[string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
      set sink [$inverter findITerm A]
    }
    lappend slow [arrival_slow $sink]
    lappend fast [arrival_fast $sink]
  }
  puts $report [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $name [llength $slow] \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [mean $slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
puts $report ""
puts $report [format "%-40s %9s %9s %9s" "hung clock pin" "target" "slow" "fast"]
foreach tap $taps {
  lassign $tap iterm target
  puts $report [format "%-40s %9s %9.3f %9.3f" [pin_name $iterm] \
    [expr {$target eq "" ? "-" : [format %.3f $target]}] [arrival_slow $iterm] [arrival_fast $iterm]]
}
puts $report [format "%-40s %9.3f" "DCO port registers (mean)" $halo_mean]
puts $report ""
puts $report [format "%-24s %.3f ns" "worst setup slack (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %.3f ns" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-24s %.3f ns" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
close $report

report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

write_db $build_dir/4_2_repair.odb
