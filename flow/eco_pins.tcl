# ============================================================================
# eco_pins.tcl  Last ECO on the routed chip: a buffer beside each input pin
#               that its wire leaves over the slew or capacitance limit
# ============================================================================
#
# Reads 5_eco.odb and its extracted parasitics and writes 5_eco_pins.odb.
# The ECO rounds size up the driver of such a pin, or give a gate a buffer
# of its own beside it. Where the driver already is the largest buffer, the
# slew at the far end of its wire stays over the limit: the release 1.2
# run left u_core.u_hist4.u_mem/A_DIN[5] at 0.634 ns against the macro's
# 0.595 ns at the slow corner (0.447 against 0.38 ns at the fast one)
# behind a sg13g2_buf_16. Such a pin gets a buffer of its own beside it,
# outside the macro's keep-out, which then drives the last few tens of
# microns. Pins are found at the slow and the fast corner on extraction.
#
# Register clock pins over the ECO rounds' clock slew bar (0.16 ns at the
# slow corner, eco.tcl) are repaired here too. The ECO rounds give all such
# pins of one net a single buffer at their centre; the release 1.2 run's
# second round so hung the transmit divider synchronizer, 1 mm south of
# the transmit registers, on a buffer among them, and sign-off read
# 241 ps at the typical corner at its clock pin (16 pins over 150 ps).
# Here the pins of a net are grouped by distance, each group with a buffer
# of its own at its centre, and hold is repaired after. The stage fails if
# any pin is left over a limit after its own extraction, or if setup or
# hold in the functional mode is negative there.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set start_time [clock seconds]
set ::clock_tree_built 1
set input  5_eco
set output 5_eco_pins
load_stage $build_dir/$input.odb
scale_layer_rc
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The transmit outputs are judged one corner at a time (see eco.tcl)
set_false_path -to [get_ports {tx_data[*] tx_fsync[*]}]

proc slack_line {stage} {
  set line [format "%-14s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $line
  return $line
}

read_corners $input
set summary [list [slack_line "pins before"]]

# Input pins of core cells and macros over the slew or capacitance limit at
# either corner; the pad pins face the board and are judged against its
# load (see eco.tcl)
proc over_limit {tag} {
  set pins {}
  foreach corner {slow fast} {
    foreach kind {max_slew max_capacitance} {
      set file $::report_dir/eco_pins_${tag}_${corner}_$kind.rpt
      report_check_types -$kind -violators -corner $corner > $file
      set handle [open $file]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
          if {![string match u_pad_* $pin] && $pin ni $pins} {
            lappend pins $pin
          }
        }
      }
      close $handle
    }
  }
  return $pins
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Register clock pins over the clock slew bar, by net
set clock_slew_limit 0.16
proc slow_clock_pins {} {
  set far {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $far
}

set violators [over_limit before]
set slow_clocks [slow_clock_pins]
puts "eco_pins: [llength $violators] pins over a limit: $violators"
puts "eco_pins: clock pins over $clock_slew_limit ns on [dict size $slow_clocks] nets"

if {[llength $violators] == 0 && [dict size $slow_clocks] == 0} {
  write_db $build_dir/$output.odb
  foreach suffix {"" _slow _fast} {
    file copy -force $build_dir/$input$suffix.spef $build_dir/$output$suffix.spef
  }
  set report [open $report_dir/eco_pins.rpt w]
  puts $report [lindex $summary 0]
  puts $report "nothing to repair: input passed on unchanged"
  puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
  close $report
  exit
}

set cells_before [cell_state]
set nets_before  [net_state]

global_route -start_incremental
estimate_parasitics -placement
read_corners $input

# A pin's own buffer: beside the pin, and for a macro pin 36 um beyond the
# macro's edge, outside its 30 um keep-out, as the macros' clock buffers
# stand (cts.tcl)
set pin_buffer    sg13g2_buf_4
set buffer_offset 36.0
set count 0
foreach name $violators {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {![$iterm isInputSignal]} {
    utl::error FLW 90 "$name is over a limit and is not an input; the stage repairs input pins only"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set macro_box [$inst getBBox]
    if {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + round($buffer_offset * $dbu)}]
    } else {
      set y [expr {[$macro_box yMin] - round($buffer_offset * $dbu)}]
    }
  }
  insert_buffer -load_pins [list [get_pins $name]] -buffer_cell $pin_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_pin_$count -net_name eco_pin_net_$count
  puts "eco_pins: buffer eco_pin_$count for $name"
  incr count
}

# Clock pins: within a net, a pin joins the first group whose first pin
# lies within clock_reach of it, up to the fanout limit, and each group
# gets a buffer at its centre
set clock_reach 100.0
set clock_buffer sg13g2_buf_8
set clock_count 0
dict for {net_name pins} $slow_clocks {
  set groups {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $clock_reach && [llength $members] < $max_fanout} {
        lset groups $g [list $gx $gy [concat $members [list [list $pin $x $y]]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $pin $x $y]]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set sx 0.0
    set sy 0.0
    set group_pins {}
    set names {}
    foreach member $members {
      lassign $member pin x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend group_pins $pin
      lappend names [get_full_name $pin]
    }
    set n [llength $members]
    insert_buffer -load_pins $group_pins -buffer_cell $clock_buffer \
      -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
      -buffer_name eco_pin_clk_$clock_count -net_name eco_pin_clk_net_$clock_count
    puts "eco_pins: clock buffer eco_pin_clk_$clock_count on $net_name for $names"
    incr clock_count
  }
}

# The clock buffers delay their registers' clocks
if {$clock_count} {
  estimate_parasitics -placement
  read_corners $input
  repair_timing -hold -hold_margin 0.05
}

# Only new cells move in legalization
set changed {}
dict for {name state} [cell_state] {
  if {![dict exists $cells_before $name] || \
      [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend changed $name
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or that reach a cell that moved, are routed again
set cells_after [cell_state]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set rerouted 0
dict for {name pins} [net_state] {
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$dirty} {
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco_pins: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/eco_pins_congestion.rpt

set drc_report $report_dir/eco_pins_drc.rpt
set detail_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$detail_args

set rounds 0
while {[check_antennas -report_file $report_dir/eco_pins_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$detail_args
  incr rounds
}

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antenna_nets [check_antennas -report_file $report_dir/eco_pins_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
global_connect

if {$violations > 0 || $antenna_nets > 0 || $unrouted > 0} {
  write_db $build_dir/${output}_failed.odb
  error "pin ECO route left $violations violations, $antenna_nets antenna nets and $unrouted unrouted nets"
}
write_db $build_dir/$output.odb

# ----------------------------------------------------------------------------
# Judged on its own extraction
# ----------------------------------------------------------------------------

extract_corners $output
lappend summary [slack_line "pins after"]
set left [over_limit after]
dict for {net_name pins} [slow_clock_pins] {
  foreach pin $pins {
    lappend left [get_full_name $pin]
  }
}

set report [open $report_dir/eco_pins.rpt w]
foreach line $summary {
  puts $report $line
}
puts $report [format "%-24s %d" "pin buffers" $count]
puts $report [format "%-24s %d" "clock pin buffers" $clock_count]
puts $report [format "%-24s %d" "nets routed again" $rerouted]
puts $report [format "%-24s %d" "router violations" $violations]
puts $report [format "%-24s %d" "antenna nets" $antenna_nets]
puts $report [format "%-24s %d" "pins still over a limit" [llength $left]]
puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
close $report

if {[llength $left] || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  file rename -force $build_dir/$output.odb $build_dir/${output}_failed.odb
  error "pin ECO left [llength $left] pins over a limit ($left), or negative slack (see $report_dir/eco_pins.rpt)"
}
