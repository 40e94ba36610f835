# ============================================================================
# floorplan.tcl  Die, pad ring, macros, keep-outs and anchors
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_verilog $netlist
link_design hearthstone
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap must come before the power grid (it crashes on this kit once the
# grid exists) and before sizing, so that the core is sized for scan flops.
# Chains are stitched after global placement.
scan_replace

# The DCO's tuning strobe is held low in test mode by the logic ahead of its
# launch register, which holds only while that register shifts no chain
# data. As a scan flop it would strobe random words into the DCO during
# shift, so it goes back to the plain flop that synthesis chose.
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
  if {![string match u_core.u_dcoport.strobe_launch_q* [$inst getName]]} { continue }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D Q RESET_B} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block $plain_master $name]
  dict for {pin net} $nets {
    [$plain findITerm $pin] connect $net
  }
  puts "kept out of scan: $name"
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  $enable_pin connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

# ----------------------------------------------------------------------------
# Core and die size
# ----------------------------------------------------------------------------

# The core was sized at RTL freeze for 52% utilization, counting standard
# cells (scan flops included) and macros, without filler or decap. That
# gave a 2,542 um die, which is now a locked limit, so later netlists keep
# the outline and their utilization at the floorplan is what moves.
set frozen_die 2542
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Seal ring offset, bond pad and pad cell, then a gap for the core ring
set seal_offset   70.0
set bondpad_size  70.0
set pad_height    180.0
set pad_to_core   40.0
set io_depth      [expr {$seal_offset + $bondpad_size + $pad_height}]

# The die is a whole number of microns so that the pad sites (1 um) close
# the ring exactly. The core starts on the site grid in x and the row grid
# in y, so that sites and rows line up with the 0.48 x 0.42 um tracks.
set site_width   0.48
set row_height   3.78
set die_side     $frozen_die
set core_side    [expr {$die_side - 2 * ($io_depth + $pad_to_core)}]
set core_x       [snap_down [expr {($die_side - $core_side) / 2}] $site_width]
set core_y       [snap_down [expr {($die_side - $core_side) / 2}] $row_height]
set core_width   [snap_down [expr {$die_side - 2 * $core_x}] $site_width]
set core_height  [snap_down [expr {$die_side - 2 * $core_y}] $row_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %d um" \
  $cell_area $macro_area $core_width $core_height $die_side]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get
# 0.48 um columns and 0.42 um rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Supplies are joined before the pad ring, so that the ring's abutted
# rails take their names. AVDD and AVSS run from the analog pads to the DCO
# only.
foreach {name type} {AVDD POWER AVSS GROUND} {
  set net [$block findNet $name]
  $net setSpecial
  $net setSigType $type
}

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net AVDD  -inst_pattern {^u_dco$} -pin_pattern {^avdd$} -power
add_global_connection -net AVSS  -inst_pattern {^u_dco$} -pin_pattern {^avss$} -ground
global_connect

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Positions are in core coordinates and snap to whole sites and rows. SRAM
# pins lie on the south edge in R0 and on the north edge in MX.
proc find_macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc pin_box {mterm} {
  return [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
}

proc place_block {inst x y orient} {
  set x [snap_up $x $::site_width]
  set y [snap_up $y $::row_height]
  $inst setOrient $orient
  $inst setLocation [dbu [expr {$::core_x + $x}]] [dbu [expr {$::core_y + $y}]]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set sram_width   [um [[[find_macro {u_hist0\.u_mem$}] getMaster] getWidth]]
set sram_height  [um [[[find_macro {u_hist0\.u_mem$}] getMaster] getHeight]]
set macro_gap    30.0

# DCO in the south-west corner
set dco_halo 30.0
set dco      [find_macro {^u_dco$}]
set dco_xy   [place_block $dco 30.0 30.0 R0]
set dco_x1   [expr {[lindex $dco_xy 0] + [um [[$dco getMaster] getWidth]]}]
set dco_y1   [expr {[lindex $dco_xy 1] + [um [[$dco getMaster] getHeight]]}]
set halo_x1  [expr {$dco_x1 + $dco_halo}]
set halo_y1  [expr {$dco_y1 + $dco_halo}]

# Row A: history 0 to 2 on the south edge, pins north into the lane channel
set x [expr {$halo_x1 + $macro_gap}]
foreach bank {0 1 2} {
  set x [lindex [place_block [find_macro "u_hist${bank}\\.u_mem\$"] $x 0.0 MX] 0]
  set x [expr {$x + $sram_width + $macro_gap}]
}

# Rows B and C stand back to back above the lane channel, which holds the
# lanes, the crossbar and the PLL. About 570 nets cross the two rows, and at
# some 2.5 vertical tracks per um they need 250 um of channel beside the
# macros. Where four macros in row B leave less, the fourth moves to the
# upper region, as the plan allows for a narrow core.
set lane_channel     370.0
set crossing_channel 250.0
set register_band    200.0
set row_b_y      [expr {$sram_height + $lane_channel}]
# The SRAMs draw their well taps up to their edges, and facing wells of two
# macros are on different nets, so rows B and C keep the kit's 1.8 um between
# wells (NW.b1). Abutted to the next row, 1.44 um failed 1,176 times.
set well_space   1.8
set row_c_y      [snap_up [expr {[snap_up $row_b_y $row_height] + $sram_height + $well_space}] $row_height]
set row_pitch    [snap_up [expr {$sram_width + $macro_gap}] $site_width]

if {$core_width - 4 * $sram_width >= $crossing_channel} {
  # Flush with the east edge, leaving the west strip to receive logic
  set row_b   {u_coef0 u_hist3 u_hist4 u_coef1}
  set row_b_x [snap_down [expr {$core_width - 3 * $row_pitch - $sram_width}] $site_width]
} else {
  # A 90 um west strip for receive logic, and an open corridor east of the
  # rows for lane 1. The coefficient macro of lane 1 stands above the
  # corridor, pins south, clear of the band that holds the output
  # registers of banks 5 to 7.
  puts "four macros in row B leave less than $crossing_channel um of channel, u_coef1 moves up"
  set row_b   {u_coef0 u_hist3 u_hist4}
  set row_b_x [expr {3 * $macro_gap}]
  place_block [find_macro {u_coef1\.u_mem$}] [expr {$core_width - $sram_width}] \
    [expr {$row_c_y + $sram_height + $register_band}] R0
}
foreach name $row_b index {0 1 2 3} {
  if {$name eq ""} { continue }
  place_block [find_macro "${name}\\.u_mem\$"] [expr {$row_b_x + $index * $row_pitch}] $row_b_y R0
}

# Row C: history 5 to 7 above the first three of row B, pins north, so that
# the gaps of both rows line up into channels
foreach bank {5 6 7} index {0 1 2} {
  place_block [find_macro "u_hist${bank}\\.u_mem\$"] [expr {$row_b_x + $index * $row_pitch}] $row_c_y MX
}

# Output buffer in the north-east corner, pins south
set obuf [find_macro {u_obuf\.u_mem$}]
place_block $obuf \
  [snap_down [expr {$core_width - [um [[$obuf getMaster] getWidth]]}] $site_width] \
  [snap_down [expr {$core_height - [um [[$obuf getMaster] getHeight]]}] $row_height] R0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

make_fake_io_site -name pad_site    -width 1            -height $pad_height
make_fake_io_site -name corner_site -width $pad_height  -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
  -corner_site corner_site -offset [expr {$seal_offset + $bondpad_size}]

# Rows run west to east on the north and south sides and south to north on
# the east and west sides, the order of the pad table.
set pads(west) {
  u_pad_iovss_west u_pad_iovdd_west u_pad_vss_west u_pad_vdd_west
  u_pad_rx_bclk0 u_pad_rx_fsync0 u_pad_rx_data0
  u_pad_rx_bclk1 u_pad_rx_fsync1 u_pad_rx_data1
  u_pad_rx_bclk2 u_pad_rx_fsync2 u_pad_rx_data2
  u_pad_rx_bclk3 u_pad_rx_fsync3 u_pad_rx_data3
}
set pads(south) {
  u_pad_avss u_pad_avdd u_pad_iovss_south
  u_pad_mclk_out u_pad_wclk_out u_pad_wclk_in
  u_pad_vss_south u_pad_vdd_south
  u_pad_clk_core u_pad_rst_n u_pad_test_mode u_pad_iovdd_south
  u_pad_status_lock u_pad_status_holdover u_pad_status_alarm
}
set pads(east) {
  u_pad_tx_bclk0 u_pad_tx_fsync0 u_pad_tx_data0
  u_pad_tx_bclk1 u_pad_tx_fsync1 u_pad_tx_data1
  u_pad_iovss_east u_pad_vss_east u_pad_vdd_east u_pad_iovdd_east
  u_pad_tx_bclk2 u_pad_tx_fsync2 u_pad_tx_data2
  u_pad_tx_bclk3 u_pad_tx_fsync3 u_pad_tx_data3
}
set pads(north) {
  u_pad_ring_clk u_pad_ring_din u_pad_ring_dout u_pad_scan_en
  u_pad_iovss_north u_pad_iovdd_north
  u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
  u_pad_vss_north u_pad_vdd_north
  u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
}

# Pads are spread evenly along each side. On the west and south sides the
# leading supply pads share the stretch that faces the DCO and its halo, so
# that every signal pad stands beyond it.
set pad_width 80.0
set row_start [expr {$seal_offset + $bondpad_size + $pad_height}]
set row_end   [expr {$die_side - $row_start}]

proc spread_pads {row names from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  foreach name $names {
    place_pad -row $row -location [expr {round($from + $pitch / 2 - $::pad_width / 2)}] $name
    set from [expr {$from + $pitch}]
  }
}

set west_boundary  [expr {$core_y + $halo_y1 + 10.0}]
set south_boundary [expr {$core_x + $halo_x1 + 10.0}]
spread_pads IO_WEST  [lrange $pads(west) 0 3]    $row_start $west_boundary
spread_pads IO_WEST  [lrange $pads(west) 4 end]  $west_boundary $row_end
spread_pads IO_SOUTH [lrange $pads(south) 0 2]   $row_start $south_boundary
spread_pads IO_SOUTH [lrange $pads(south) 3 end] $south_boundary $row_end
spread_pads IO_EAST  $pads(east)  $row_start $row_end
spread_pads IO_NORTH $pads(north) $row_start $row_end
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# Each port's terminal lies on its bond pad, which abuts the pad cell's pad
# pin. Those nets need no routing, so they are made special and the routers
# leave them alone.
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL"} {
    [$port getNet] setSpecial
  }
}

# The bond pad carries its pin on Metal2 to TopMetal2, and place_bondpad puts
# the terminal on the top one. Signals, ports included, stay on Metal1 to
# Metal5 (requirements, Constraints), so each terminal is drawn on the bond
# pad's Metal5 instead: the same pad, and the same connection.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $port]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut 30 um around every macro. That keeps the channels between
# macros free of cells, and leaves each pin edge a clear channel, because the
# placer otherwise fills the channels and global routing overflows at their
# mouths.
set macro_halo 30.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# DCO halo: no cells, and no routing on Metal1 to Metal5 except on Metal2
# straight down to the DCO's north-edge pins. A Metal2 wire there can only
# end on a pin, since the DCO blocks Metal2 below its pin band.
set halo_box [list $core_x $core_y [expr {$core_x + $halo_x1}] [expr {$core_y + $halo_y1}]]
create_blockage -region $halo_box

set dco_llx    [expr {$core_x + [lindex $dco_xy 0]}]
set dco_top    [expr {$core_y + $dco_y1}]
set pin_x0     $dco_x1
set pin_x1     [lindex $dco_xy 0]
foreach pin [[$dco getMaster] getMTerms] {
  if {[$pin getSigType] ne "SIGNAL" && [$pin getSigType] ne "CLOCK"} { continue }
  set box [pin_box $pin]
  set pin_x0 [expr {min($pin_x0, [um [$box xMin]])}]
  set pin_x1 [expr {max($pin_x1, [um [$box xMax]])}]
}
set corridor_x0 [expr {$dco_llx + $pin_x0 - 1.0}]
set corridor_x1 [expr {$dco_llx + $pin_x1 + 1.0}]

lassign $halo_box halo_llx halo_lly halo_urx halo_ury
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set strips [list \
    [list $halo_llx $halo_lly $halo_urx [expr {$core_y + [lindex $dco_xy 1]}]] \
    [list $halo_llx $halo_lly $dco_llx $halo_ury] \
    [list [expr {$core_x + $dco_x1}] $halo_lly $halo_urx $halo_ury]]
  if {$layer eq "Metal2"} {
    lappend strips [list $halo_llx $dco_top $corridor_x0 $halo_ury] \
                   [list $corridor_x1 $dco_top $halo_urx $halo_ury]
  } else {
    lappend strips [list $halo_llx $dco_top $halo_urx $halo_ury]
  }
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    odb::dbObstruction_create $block $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# ----------------------------------------------------------------------------
# Anchor registers
# ----------------------------------------------------------------------------

# Registers that must sit at a pin are placed here and held firm through
# global placement, so that the logic behind them follows by connectivity:
# receive logic along the west edge, transmit logic along the east edge and
# the ring port under its north pads. Placement legalizes them afterwards.

# Registers whose D pin a net feeds, or which drive it, through buffers and
# inverters (a register reset to 1 comes out of synthesis inverted)
proc registers_on {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    switch -glob [$master getName] {
      sg13g2_buf_* { set through {A X} }
      sg13g2_inv_* { set through {A Y} }
      default      { set through {} }
    }
    if {$direction eq "load" && [$iterm isInputSignal]} {
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {$through ne {}} {
        lappend found {*}[registers_on [[$inst findITerm [lindex $through 1]] getNet] load]
      }
    } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {$through ne {}} {
        lappend found {*}[registers_on [[$inst findITerm [lindex $through 0]] getNet] driver]
      }
    }
  }
  return $found
}

# An anchor goes to the free spot nearest to where it is wanted, on a row
# that the keep-outs left, so that the power grid reaches it.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient] $row]
}
set occupied [dict create]

proc place_register {inst x y} {
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {$::core_x + $x}]
  set y [expr {$::core_y + $y}]
  set best {}
  foreach entry $::row_boxes {
    lassign $entry row_x0 row_y row_x1 orient row
    set taken [expr {[dict exists $::occupied $row] ? [dict get $::occupied $row] : {}}]
    set candidates [list $x]
    foreach span $taken {
      lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach candidate $candidates {
      set candidate [expr {$row_x0 + [snap_down [expr {$candidate - $row_x0}] $::site_width]}]
      set candidate [expr {max($row_x0, min($row_x1 - $width, $candidate))}]
      set free 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
          set free 0
        }
      }
      set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
      if {$free && $candidate >= $row_x0 && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $candidate $row_y $orient $row]
      }
    }
  }
  lassign $best distance x y orient row
  dict lappend ::occupied $row [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# DCO port registers stand in four rows along the north edge of the halo,
# each under its pin, since the port's 5.65 ns each way leaves under 3 ns
# for flop, wire and setup.
set dco_pins {}
foreach pin [[$dco getMaster] getMTerms] {
  if {[$pin getName] in {clk mclk} || [$pin getSigType] ni {SIGNAL CLOCK}} { continue }
  set box [pin_box $pin]
  lappend dco_pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $pin]
}

set pin_index 0
set anchors 0
foreach entry [lsort -real -index 0 $dco_pins] {
  lassign $entry pin_x pin
  set net [[$dco findITerm [$pin getName]] getNet]
  if {$net eq "NULL"} { continue }
  set direction [expr {[$pin getIoType] eq "INPUT" ? "driver" : "load"}]
  foreach register [registers_on $net $direction] {
    set width [um [[$register getMaster] getWidth]]
    place_register $register [expr {[lindex $dco_xy 0] + $pin_x - $width / 2}] \
      [expr {[snap_up $halo_y1 $row_height] + ($pin_index % 4) * $row_height}]
    incr pin_index
    incr anchors
  }
}
puts "DCO port registers placed: $anchors"

# The MCLK mux stands over the DCO's mclk pin, whose view allows 0.1 pF: a
# mux left to the placer stood 1.5 mm away and loaded the pin with 0.33 pF.
# The MCLK reset synchronizer stands beside it, at the root of the tree, so
# that its two flops do not hang on a leaf net of their own across the core.
# The clock tree stage holds the mux in place while it builds the tree.
set mclk_box [pin_box [[$dco getMaster] findMTerm mclk]]
set mclk_x   [expr {[lindex $dco_xy 0] + [um [expr {([$mclk_box xMin] + [$mclk_box xMax]) / 2}]]}]
set mclk_y   [snap_up $halo_y1 $row_height]
set mclk_cells [list u_core.u_mclk_mux.u_cell u_core.u_rst_mclk.u_bypass.u_cell]
foreach inst [$block getInsts] {
  if {[string match {u_core.u_rst_mclk.stage*_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend mclk_cells [$inst getName]
  }
}
if {[llength $mclk_cells] != 4} {
  utl::error FLW 30 "MCLK root cells: expected a mux, a bypass mux and two flops, found $mclk_cells"
}
foreach name $mclk_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 31 "MCLK root cell $name not found"
  }
  set width [um [[$inst getMaster] getWidth]]
  place_register $inst [expr {$mclk_x - $width / 2}] $mclk_y
}
puts "MCLK mux and reset synchronizer placed at x $mclk_x"

# SRAM output registers stand in two rows beyond each macro's pin keep-out,
# each near its pin. A read leaves about 1.7 ns after the 6.4 ns clock to
# output, and the output pins allow only 0.06 pF.
set sram_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [$macro getName] eq "u_dco"} { continue }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {[um [$box yMax]] - $core_y + $macro_halo}]
    set step $row_height
  } else {
    set first_row [expr {[um [$box yMin]] - $core_y - $macro_halo - $row_height}]
    set step [expr {-$row_height}]
  }
  set outputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      lappend outputs [list [expr {[um [expr {([$pin xMin] + [$pin xMax]) / 2}]] - $core_x}] [$iterm getNet]]
    }
  }
  set index 0
  foreach entry [lsort -real -index 0 $outputs] {
    lassign $entry pin_x net
    foreach register [registers_on $net load] {
      set width [um [[$register getMaster] getWidth]]
      place_register $register [expr {$pin_x - $width / 2}] [expr {$first_row + ($index % 2) * $step}]
      incr index
      incr sram_registers
    }
  }
}
puts "SRAM output registers placed: $sram_registers"

# Pad registers, the receive capture registers among them, stand at the
# core edge beside their pads.
set pad_registers 0
foreach side {west east north south} {
  foreach name $pads($side) {
    set pad   [$block findInst $name]
    set input [$pad findITerm p2c]
    set output [$pad findITerm c2p]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set registers [registers_on [$input getNet] load]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set registers [registers_on [$output getNet] driver]
    } else {
      continue
    }
    set box      [$pad getBBox]
    set centre_x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x}]
    set centre_y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y}]
    set offset   0.0
    foreach register $registers {
      set width [um [[$register getMaster] getWidth]]
      switch $side {
        west  { place_register $register $offset $centre_y }
        east  { place_register $register [expr {$core_width - $width - $offset}] $centre_y }
        north { place_register $register [expr {$centre_x + $offset}] [expr {$core_height - $row_height}] }
        south { place_register $register [expr {$centre_x + $offset}] 0.0 }
      }
      set offset [expr {$offset + $width}]
      incr pad_registers
    }
  }
}
puts "pad registers placed: $pad_registers"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

set report [open $report_dir/floorplan.rpt w]
puts $report [format "die          %d x %d um" $die_side $die_side]
puts $report [format "core         %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x $core_y]
puts $report [format "cell area    %.0f um2 (%d scan flops)" $cell_area $scan_flops]
puts $report [format "macro area   %.0f um2" $macro_area]
puts $report [format "utilization  %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "macros:"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $report [format "  %-24s %-32s %-3s (%8.2f, %8.2f) to (%8.2f, %8.2f)" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[um [$box xMin]] - $core_x}] [expr {[um [$box yMin]] - $core_y}] \
    [expr {[um [$box xMax]] - $core_x}] [expr {[um [$box yMax]] - $core_y}]]
}
close $report

write_db $build_dir/1_floorplan.odb
