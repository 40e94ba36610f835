# ============================================================================
# floorplan_check.tcl  Placed design against the floorplan and scan targets
# ============================================================================

# Run as: openroad -exit checks/floorplan_check.tcl, with CHECK_ODB naming
# the database (default build/pnr/3_place.odb). A database already loaded
# by a calling script is checked as it stands.

set project_root [file normalize [file dirname [file dirname [info script]]]]

# Targets of the specification
set target_utilization 52.0
set utilization_margin 3.0
set dco_halo           30.0
set macro_spacing      30.0
set top_signal_layer   Metal5
set chain_count        4

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $item $detail]
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    incr failures
  }
}

# Anything that can't be read fails the check
proc guarded {item body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $item 0 "could not be checked: $message"
  }
}

if {[ord::get_db_block] eq "NULL"} {
  set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/pnr/3_place.odb"}]
  if {![file readable $odb] || [catch {read_db $odb} message]} {
    puts "FAIL  database                     $odb can't be read"
    exit 1
  }
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_list {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die  [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

set macros {}
set dco ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] eq "asrc_dco"} {
      set dco $inst
    } else {
      lappend macros $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------------

guarded "square die" {
  lassign $die x0 y0 x1 y1
  verdict "square die" [expr {abs(($x1 - $x0) - ($y1 - $y0)) < 0.001}] \
    [format "%.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Standard cells and macros over the core, without filler, decap or pads
guarded "utilization" {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    if {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set percent [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  verdict "utilization" [expr {abs($percent - $target_utilization) <= $utilization_margin}] \
    [format "%.1f %% (target %.0f +/- %.0f)" $percent $target_utilization $utilization_margin]
}

# ----------------------------------------------------------------------------
# DCO halo
# ----------------------------------------------------------------------------

guarded "DCO halo" {
  if {$dco eq ""} {
    error "no asrc_dco instance"
  }
  lassign [box_list [$dco getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $dco_halo}] [expr {$y0 - $dco_halo}] \
                 [expr {$x1 + $dco_halo}] [expr {$y1 + $dco_halo}]]

  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $dco && ![[$inst getMaster] isPad] && [overlaps [box_list [$inst getBBox]] $halo]} {
      lappend intruders [$inst getName]
    }
  }
  verdict "no cells in DCO halo" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances [lrange $intruders 0 4]"

  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $halo]} {
      incr rows
    }
  }
  verdict "no rows in DCO halo" [expr {$rows == 0}] "$rows rows"

  # Supply wires: only the analog pair may enter
  set straps 0
  foreach net [$block getNets] {
    if {[$net getName] in {AVDD AVSS}} { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlaps [box_list $shape] $halo]} {
          incr straps
        }
      }
    }
  }
  verdict "no straps over DCO halo" [expr {$straps == 0}] "$straps shapes"

  # Signal routes: only nets of the DCO's own pins
  set dco_nets {}
  foreach iterm [$dco getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set dco_nets [[$iterm getNet] getName] 1
    }
  }
  set foreign {}
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $dco_nets [$net getName]]} { continue }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        if {[overlaps [box_list [$piece cget -shape]] $halo]} {
          lappend foreign [$net getName]
          break
        }
      }
    }
  }
  set foreign [lsort -unique $foreign]
  verdict "no foreign routes in halo" [expr {[llength $foreign] == 0}] \
    "[llength $foreign] nets [lrange $foreign 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

guarded "macros" {
  if {[llength $macros] != 11} {
    error "[llength $macros] SRAM macros, 11 expected"
  }
  set bad_orient {}
  set outside {}
  set off_grid {}
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MX}} {
      lappend bad_orient "[$macro getName] $orient"
    }
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
      lappend outside [$macro getName]
    }
    lassign [$macro getLocation] x y
    if {$x % 5 || $y % 5} {
      lappend off_grid [$macro getName]
    }
  }
  verdict "macro orientation R0/MX" [expr {[llength $bad_orient] == 0}] $bad_orient
  verdict "macros inside core" [expr {[llength $outside] == 0}] $outside
  verdict "macros on 5 nm grid" [expr {[llength $off_grid] == 0}] $off_grid

  # Pins are on the south edge in R0 and on the north edge in MX. Rows that
  # stand back to back, pin edges outward, may stand closer, but keep the
  # kit's 1.8 um between the two macros' wells (NW.b1).
  set close {}
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} { continue }
      lassign [box_list [$a getBBox]] ax0 ay0 ax1 ay1
      lassign [box_list [$b getBBox]] bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x >= $macro_spacing - 1e-6 || $gap_y >= $macro_spacing - 1e-6} { continue }
      if {$gap_x < 0 && $gap_y >= 0} {
        set lower [expr {$ay0 < $by0 ? $a : $b}]
        set upper [expr {$ay0 < $by0 ? $b : $a}]
        if {[$lower getOrient] eq "R0" && [$upper getOrient] eq "MX" && $gap_y >= 1.8 - 1e-6} { continue }
      }
      lappend close [format "%s/%s %.1f um" [$a getName] [$b getName] [expr {max($gap_x, $gap_y)}]]
    }
  }
  verdict "macro spacing >= 30 um" [expr {[llength $close] == 0}] $close
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# Table 4 of the specification, each side in its placement order
set table(west) {
  IOVSS IOVDD VSS VDD
  rx_bclk[0] rx_fsync[0] rx_data[0] rx_bclk[1] rx_fsync[1] rx_data[1]
  rx_bclk[2] rx_fsync[2] rx_data[2] rx_bclk[3] rx_fsync[3] rx_data[3]
}
set table(south) {
  AVSS AVDD IOVSS mclk_out wclk_out wclk_in VSS VDD clk_core rst_n test_mode
  IOVDD status_lock status_holdover status_alarm
}
set table(east) {
  tx_bclk[0] tx_fsync[0] tx_data[0] tx_bclk[1] tx_fsync[1] tx_data[1]
  IOVSS VSS VDD IOVDD
  tx_bclk[2] tx_fsync[2] tx_data[2] tx_bclk[3] tx_fsync[3] tx_data[3]
}
set table(north) {
  ring_clk ring_din ring_dout scan_en IOVSS IOVDD
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] VSS VDD
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}

# A pad's function is its supply, or the port or analog net on its pad pin
proc pad_function {pad} {
  set master [[$pad getMaster] getName]
  switch $master {
    sg13g2_IOPadIOVss { return IOVSS }
    sg13g2_IOPadIOVdd { return IOVDD }
    sg13g2_IOPadVss   { return VSS }
    sg13g2_IOPadVdd   { return VDD }
  }
  set net [[$pad findITerm pad] getNet]
  if {$net eq "NULL"} {
    return unconnected
  }
  return [string map {\\ ""} [$net getName]]
}

guarded "pads" {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set found(west) {}
  set found(south) {}
  set found(east) {}
  set found(north) {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} { continue }
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    if {$x1 <= $core_x0} {
      set side west
      set key $y0
    } elseif {$x0 >= $core_x1} {
      set side east
      set key $y0
    } elseif {$y1 <= $core_y0} {
      set side south
      set key $x0
    } else {
      set side north
      set key $x0
    }
    lappend found($side) [list $key [pad_function $inst] [list $x0 $y0 $x1 $y1]]
    lappend boxes [list $side $key $x0 $y0 $x1 $y1]
  }

  foreach side {west south east north} {
    set order [lmap entry [lsort -real -index 0 $found($side)] {lindex $entry 1}]
    set expected [list {*}$table($side)]
    verdict "pads $side" [expr {$order eq $expected}] "[llength $order] pads"
    if {$order ne $expected} {
      puts "      found:    $order"
      puts "      expected: $expected"
    }
  }

  # Pads that face the DCO halo are supplies, so no signal route enters it
  if {$dco ne ""} {
    lassign [box_list [$dco getBBox]] x0 y0 x1 y1
    set facing {}
    foreach entry $found(west) {
      lassign [lindex $entry 2] px0 py0 px1 py1
      if {$py0 < $y1 + $dco_halo && [lindex $entry 1] ni {IOVSS IOVDD VSS VDD AVSS AVDD}} {
        lappend facing [lindex $entry 1]
      }
    }
    foreach entry $found(south) {
      lassign [lindex $entry 2] px0 py0 px1 py1
      if {$px0 < $x1 + $dco_halo && [lindex $entry 1] ni {IOVSS IOVDD VSS VDD AVSS AVDD}} {
        lappend facing [lindex $entry 1]
      }
    }
    verdict "supply pads face the DCO" [expr {[llength $facing] == 0}] $facing
  }

  # Neighbouring pads never abut: a filler stands between them
  set abutting {}
  foreach side {west south east north} {
    set previous ""
    foreach entry [lsort -real -index 0 $found($side)] {
      lassign [lindex $entry 2] x0 y0 x1 y1
      if {$previous ne ""} {
        lassign $previous name px0 py0 px1 py1
        set gap [expr {$side in {west east} ? $y0 - $py1 : $x0 - $px1}]
        if {$gap < 0.999} {
          lappend abutting "$name/[lindex $entry 1]"
        }
      }
      set previous [list [lindex $entry 1] $x0 $y0 $x1 $y1]
    }
  }
  verdict "fillers between pads" [expr {[llength $abutting] == 0}] $abutting
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

guarded "routing layers" {
  set handle [open $project_root/flow/common.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set\s+min_route_layer\s+(\S+)} $text -> low] ||
      ![regexp -line {^set\s+max_route_layer\s+(\S+)} $text -> high]} {
    error "routing layers not found in flow/common.tcl"
  }
  set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  verdict "max routing layer" [expr {$high eq $top_signal_layer}] "$high"
  verdict "signal layers in Metal1..5" \
    [expr {[lsearch $order $low] >= 0 && [lsearch $order $low] <= [lsearch $order $high]}] "$low-$high"

  # Signal wires above the top layer, once there are any
  set limit [lsearch $order $top_signal_layer]
  set high_nets {}
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        if {[lsearch $order [[$piece cget -layer] getName]] > $limit} {
          lappend high_nets [$net getName]
          break
        }
      }
    }
  }
  set high_nets [lsort -unique $high_nets]
  verdict "no signal wire above Metal5" [expr {[llength $high_nets] == 0}] \
    "[llength $high_nets] nets [lrange $high_nets 0 4]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan_in pad through the flops' SCD and Q
# pins, through lockup latches and through the buffers and hold delay cells
# that repair added, to its scan_out pad. Repair can string long runs of
# buffers: the soft reset mends layout has 38 in a row between two register
# file flops, so up to 128 are followed.
proc next_in_chain {net out depth} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $out} {
      return end
    }
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} {
      return $inst
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && \
          [[$iterm getMTerm] getName] eq "A"} {
        set found [next_in_chain [[$inst findITerm X] getNet] $out [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc follow_chain {index} {
  set net [[[$::block findInst u_pad_scan_in$index] findITerm p2c] getNet]
  set out [[$::block findInst u_pad_scan_out$index] findITerm c2p]
  set flops 0
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_in_chain $net $out 128]
    if {$next eq "end"} {
      return [list $flops $last]
    }
    if {$next eq ""} {
      error "chain $index breaks at net [$net getName]"
    }
    if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
      incr flops
      set last $next
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $index ends at [$next getName]"
    }
  }
  error "chain $index does not end"
}

guarded "scan chains" {
  set lengths {}
  set bad_ends {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [follow_chain $index] flops last
    lappend lengths $flops
    if {[string match *stage1_q* [$last getName]]} {
      lappend bad_ends [$last getName]
    }
  }
  set total 0
  foreach length $lengths {
    incr total $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict "four chains stitched" [expr {$total == $scan_flops}] "$lengths ($total of $scan_flops scan flops)"
  verdict "chains balanced" [expr {$spread <= 2}] "lengths differ by $spread"
  verdict "no chain ends on stage 1" [expr {[llength $bad_ends] == 0}] $bad_ends
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
