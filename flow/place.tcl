# ============================================================================
# place.tcl  Placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set start_time [clock seconds]
set input [expr {[info exists ::env(PLACE_INPUT)] ? $::env(PLACE_INPUT) : "$build_dir/2_pdn.odb"}]
load_stage $input
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

# Macros stay where the floorplan put them. Orientation, grid and spacing
# are left to the floorplan check.
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced] ||
      [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend illegal "[$macro getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$macro getName] [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} {
  utl::error FLW 3 "[llength $illegal] macro placement faults: [join $illegal {; }]"
}
utl::info FLW 13 "[llength $macros] macros inside the core, none overlapping"

set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# The functional constraints hold scan enable at 0. Freed here, its tree is
# buffered like any other net and the shift paths are timed.
unset_case_analysis [get_ports scan_en]

# The nets between pads and ports carry the 10 pF board load, beyond the
# pads' own Liberty limits. No core buffer may go on them.
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL"} {
    [$port getNet] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

proc area_um2 {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

proc placement_areas {} {
  set cells  0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] \
                && ![string match sg13g2_decap_* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [area_um2 [$row getBBox]]}]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Target density: the cells' share of the rows left after the macro
# keep-outs (0.40 at 52% utilization) plus 0.25. Spread at the lower bound
# (0.49), the lane logic reached into the upper region, and global routing
# found twice the congested gcells at rows B and C. Packed tighter (plus
# 0.35, 0.72) on release 1.2's netlist, it gave the same cell area and
# -0.018 ns against +0.004 ns on the core clock at placement.
lassign [placement_areas] cell_area macro_area
set density [expr {min(0.90, $cell_area / $row_area + 0.25)}]
puts [format "cells %.0f um2 on %.0f um2 of rows, target density %.2f" $cell_area $row_area $density]

# Placement is routability and timing driven. Timing-driven mode was first
# tried on a netlist that still had two one-cycle paths across the die,
# where it gained 0.01 ns of worst slack. On release 1.1's netlist it took
# the core clock's worst slack at placement from -0.620 ns to +0.364 ns
# (ideal clocks) and 7,700 um2 of repair buffers off the placement. With
# release 1.2's netlist and tie merging its congestion estimate shows no
# congested gcell in the core (run record Release 1.2, where the area
# went).
global_placement -routability_driven -timing_driven -density $density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Anchor registers were held firm through global placement only
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Test mode is held at 0 by the functional constraints, and repair leaves a
# constant net alone. It is freed while the slew and fanout repair builds
# its tree to the clock muxes, then held again for timing.
proc repair_slew_and_fanout {} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

repair_slew_and_fanout
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# repair_tie_fanout gives every tied pin a tie cell of its own, some 4,100
# on the third pass, most of them holding the reset pins of registers that
# have no reset. Neighbouring tie cells of one kind are merged, up to the
# fanout limit within tie_reach of the first. At 20 um, release 1.1 kept
# 1,241 tie cells for 4,140 tied pins (3.3 pins each); at 60 um a tie net
# spans about two rows of registers and most cells reach the limit of 8.
# A tie net carries no transitions, so its length costs only routing.
set tie_reach 60.0

proc merge_tie_cells {master_name} {
  set ties {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lassign [$inst getLocation] x y
      lappend ties [list $x $y $inst]
    }
  }
  set ties  [lsort -integer -index 0 $ties]
  set reach [expr {round($::tie_reach * $::dbu)}]
  set count [llength $ties]
  set taken [dict create]
  set removed 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $ties $i] x y keeper
    if {[dict exists $taken $keeper]} { continue }
    dict set taken $keeper 1
    set keeper_net [[lindex [lmap iterm [$keeper getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set loads [llength [$keeper_net getITerms]]
    incr loads -1
    for {set j [expr {$i + 1}]} {$j < $count && $loads < $::max_fanout} {incr j} {
      lassign [lindex $ties $j] other_x other_y other
      if {$other_x - $x > $reach} { break }
      if {[dict exists $taken $other] || abs($other_y - $y) > $reach} { continue }
      set other_net [[lindex [lmap iterm [$other getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      set other_loads {}
      foreach iterm [$other_net getITerms] {
        if {[$iterm getInst] ne $other} {
          lappend other_loads $iterm
        }
      }
      if {$loads + [llength $other_loads] > $::max_fanout} { continue }
      foreach iterm $other_loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr loads [llength $other_loads]
      dict set taken $other 1
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      incr removed
    }
  }
  utl::info FLW 15 "$master_name: $removed of $count tie cells merged into neighbours"
}

merge_tie_cells sg13g2_tielo
merge_tie_cells sg13g2_tiehi

# A setup pass here takes about a minute and turns the fanout trees that
# repair_design builds into sized ones, so that the estimate below shows
# the paths that the floorplan sets rather than the buffering. Its moves
# can undo slew repairs, so the slew repair runs again after it.
estimate_parasitics -placement
repair_timing -setup
repair_slew_and_fanout

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing estimate
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_drv.rpt

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# The adjustments leave Metal2 for pin access and keep the estimate close
# to what routing will see. Ten rip-up rounds give the estimate in under a
# minute, where a full global route takes many more.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

utl::teeFileBegin $report_dir/place_global_route.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
utl::teeFileEnd

set overflow unknown
set handle [open $report_dir/place_global_route.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $handle

# Markers in the pad ring are gcells that the pad cells leave without
# capacity, reached by pad pin access only. Those in the core count.
set core_markers 0
set ring_markers 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      if {[$box xMin] >= [$core_box xMin] && [$box xMax] <= [$core_box xMax] &&
          [$box yMin] >= [$core_box yMin] && [$box yMax] <= [$core_box yMax]} {
        incr core_markers
      } else {
        incr ring_markers
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# Cells added by repair and scan have no supply until the rules stored at
# the floorplan are applied again.
global_connect

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 4 "[llength $unconnected] supply pins without a supply net: [lrange $unconnected 0 9]"
}
utl::info FLW 14 "every supply pin is on a supply net"

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

# Judged in functional mode as the constraints set it, with scan enable held
# at 0 again. The forwarded clocks (mclk_out, tx_bclk) leave on ports that
# carry a generated clock and take no output delay, so they are not data
# endpoints.
set_case_analysis 0 [get_ports scan_en]

# The timer takes the tie cells that repair_tie_fanout added for live
# drivers until its network is rebuilt, and then lists some 1,300 tied SRAM
# and synchronizer pins as unconstrained. The rebuild keeps the constraints.
sta::network_changed_non_sdc
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.rpt

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set handle [open $report_dir/place_unconstrained.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_sources} {
    lappend unconstrained $endpoint
  }
}
close $handle
if {[llength $unconstrained]} {
  utl::error FLW 2 "[llength $unconstrained] unconstrained endpoints in functional mode: [lrange $unconstrained 0 9]"
}
utl::info FLW 12 "every endpoint is constrained in functional mode"

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

lassign [placement_areas] cell_area macro_area
set core_area   [area_um2 [$block getCoreArea]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set instances   [llength [$block getInsts]]

set report [open $report_dir/place.rpt w]
puts $report [format "%-24s %d" "instances" $instances]
puts $report [format "%-24s %.0f um2" "standard cell area" $cell_area]
puts $report [format "%-24s %.0f um2" "macro area" $macro_area]
puts $report [format "%-24s %.0f um2" "core area" $core_area]
puts $report [format "%-24s %.1f %%" "utilization" $utilization]
puts $report [format "%-24s %.2f" "placement density" $density]
puts $report [format "%-24s %.3f ns" "worst slack (func, slow)" $worst_slack]
puts $report [format "%-24s %.3f ns" "total negative slack" $total_slack]
puts $report [format "%-24s %s" "global route overflow" $overflow]
puts $report [format "%-24s %d in core, %d in pad ring" "congested gcells" $core_markers $ring_markers]
puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
close $report

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set ::env(QT_QPA_PLATFORM) offscreen
set picture [file normalize $report_dir/place.png]
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::fit
  save_image -width 1600 $picture
" false
