# ============================================================================
# eco.tcl  Timing repair on extracted parasitics of the routed chip
# ============================================================================
#
# Four sessions, as ECO_MODE says. "func" repairs slew, setup and hold in
# the functional mode on 5_route.odb and writes 5_eco_func.odb. "func2"
# repeats that on 5_eco_func.odb and its extracted parasitics, and writes
# 5_eco_func2.odb, and "func3" once more on that, writing 5_eco_func3.odb.
# "shift" reads that with the scan shift constraints, repairs hold there and
# writes 5_eco.odb. One session cannot time both
# modes: the first full pass left shift-mode hold at -0.44 ns after an ECO
# in the functional mode alone. Each session routes its changes and
# extracts the result, with the capacitance of each corner scaled as in
# sign-off (flow/parasitics.tcl).
#
# A round times the nets that it changes on placement estimates, which knew
# nothing of the detours that the router then took: the second pass read
# +0.066 ns there and -1.94 ns on extraction. Each later round starts from
# the round before's extraction, so the last repair is judged on extracted
# parasitics of its own input, and the run ends on extraction of its result.
# On the soft reset mends layout the second round read +0.094 ns on its
# estimate and -0.261 ns on extraction (u_core.u_regs.int_shift_q[0] to
# u_core.u_dpll.term_q[19], an o21ai_1 into 0.116 pF behind 1.1 ns of clock
# skew), which the third round repairs on extracted parasitics.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set start_time [clock seconds]
set ::clock_tree_built 1
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
switch $mode {
  func {
    set input  5_route
    set output 5_eco_func
  }
  func2 {
    set input  5_eco_func
    set output 5_eco_func2
  }
  func3 {
    set input  5_eco_func2
    set output 5_eco_func3
  }
  shift {
    set sdc_file $project_root/constraints/shift.sdc
    set input  5_eco_func3
    set output 5_eco
  }
  default { utl::error FLW 50 "ECO_MODE must be func, func2, func3 or shift, not $mode" }
}
load_stage $build_dir/$input.odb
scale_layer_rc
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_propagated_clock [all_clocks]
if {$mode ne "shift"} {
  # Scan enable stays free, so that the shift paths get hold repair too
  unset_case_analysis [get_ports scan_en]
}

proc slack_line {stage} {
  set line [format "%-14s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $line
  return $line
}

# The transmit outputs are timed against their forwarded bit clocks. With
# both corners loaded the timer takes that clock's latency from the fast
# corner and the data's from the slow one, so these outputs stay out of
# repair and of the figures here. Sign-off times them one corner at a time.
set tx_outputs [get_ports {tx_data[*] tx_fsync[*]}]
set_false_path -to $tx_outputs

# The parasitics that the stage before wrote beside its database. An
# extraction in this session would rewrite the router's patches as wires
# that are not orthogonal, which the detailed router then refuses
# (DRT-1010 on 18 nets at SRAM pins, first pass's database).
read_corners $input
set summary [list [slack_line "$mode before"]]

# Slew or capacitance over the limit at the slow corner, on core cells and
# macros (the pad pins face the board and are judged against its load).
# Such a pin hangs on a long wire, most often an SRAM data input whose net
# runs around its macro; repair_design on extracted parasitics left all
# twelve of the first pass. A driving buffer is sized up two steps. Any
# other driver gets a buffer of its own beside its pin, which then drives
# the wire: sizing a gate there is timed on a placement estimate of the net,
# which knows nothing of the route, and left a nand4 with 3.05 ns of delay
# into a 227 um net in the second pass. The DCO's mclk pin (100 fF) is one
# such driver: the clock tree builder moves the MCLK mux to the middle of
# its sinks, 1.1 mm away (411 fF in the second pass).
proc drv_violators {} {
  set pins {}
  foreach kind {max_slew max_capacitance} {
    set file $::report_dir/eco_${::mode}_$kind.rpt
    report_check_types -$kind -violators -corner slow > $file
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
  return $pins
}

set buffer_steps {
  sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_8
  sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16
}
proc upsize_slew_drivers {} {
  set resized 0
  set inserted 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # The nets are named before any buffer goes in, which renames them
  set violators {}
  foreach name [drv_violators] {
    set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $violators $net_name]} {
      dict set violators $net_name $name
    }
  }
  dict for {net_name name} $violators {
    set net [get_nets $net_name]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[dict exists $::buffer_steps $master]} {
        replace_cell $inst [dict get $::buffer_steps $master]
        puts "eco: [get_full_name $inst] $master -> [dict get $::buffer_steps $master] for $name"
        incr resized
      } elseif {[string match sg13g2_buf_16 $master] || [string match sg13g2_IOPad* $master]} {
        puts "eco: $name is driven by [get_full_name $inst] ($master); left as it is"
      } else {
        set pin_box [[sta::sta_to_db_pin $driver] getBBox]
        set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                           [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
        # By its loads: the timer finds no driver on a net that a macro's
        # output drives (RSZ-3002 on the DCO's mclk)
        set loads [get_pins -of_objects $net -filter "direction == input"]
        insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location $location \
          -buffer_name eco_slew_$inserted -net_name eco_slew_net_$inserted
        puts "eco: buffer eco_slew_$inserted after [get_full_name $inst] ($master) for $name"
        incr inserted
      }
    }
  }
  return [expr {$resized + $inserted}]
}

# Clock pins whose slew at the slow corner exceeds 0.16 ns (sign-off holds
# the typical corner to 150 ps, which reads about 1.2 times lower) hang on
# a leaf wire that is too long: in the second pass the MCLK reset
# synchronizer stood at the DCO while the tree builder had moved its root
# 1.1 mm away (348 ps typical). The far sinks of each such net get a buffer
# of their own at their centre. With 0.20 ns two transmit divider
# registers kept 152 to 153 ps typical (second and third passes).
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

proc fix_clock_slew {} {
  set far [slow_clock_pins]
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {net_name pins} $far {
    set x 0.0
    set y 0.0
    set names {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend names [get_full_name $pin]
    }
    set n [llength $pins]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / $n}] [expr {$y / $n}]] \
      -buffer_name eco_clk_$count -net_name eco_clk_net_$count
    puts "eco: clock buffer eco_clk_$count on $net_name for $names"
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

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

# A later round, or the shift session, with nothing to repair passes its
# input on unchanged, since a detailed route with no change still takes
# about ten minutes (784 s for the third pass's shift session).
if {$mode ne "func" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && \
    [llength [drv_violators]] == 0 && [dict size [slow_clock_pins]] == 0} {
  write_db $build_dir/$output.odb
  foreach suffix {"" _slow _fast} {
    file copy -force $build_dir/$input$suffix.spef $build_dir/$output$suffix.spef
  }
  set report [open $report_dir/eco_$mode.rpt w]
  puts $report [lindex $summary 0]
  puts $report "nothing to repair: input passed on unchanged"
  puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
  close $report
  exit
}

set cells_before [cell_state]
set nets_before  [net_state]

# ----------------------------------------------------------------------------
# Area recovery, first round
# ----------------------------------------------------------------------------

# Cells that the repairs ahead of routing sized up, and that have setup
# slack to spare on the extracted parasitics, take a smaller drive, and hold
# delay cells with hold slack to spare take a plain buffer. Each swap is
# timed on the extraction of the unchanged wires and kept only if the
# cell's output still has recovery_slack of setup slack, its hold slack
# stays above the ECO margin or where it was, and every pin of its output
# net stays under its slew bar. The repairs below and the later rounds
# then take back what the new routes of the resized cells' nets cost. The
# resizer's own power recovery was tried in the last ECO stage of the
# converter mends layout: it timed the resized nets on placement estimates
# and left +0.009 ns and 16 pins over a limit on the stage's extraction.
set recovery_slack      0.30
set recovery_slew       1.00
set recovery_macro_slew 0.45
set recovery_hold       0.05

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / ($dbu * $dbu)}]
}

# Smaller masters to try, smallest first: each smaller drive of a gate, a
# buffer or a scan register, and for a hold delay cell a plain buffer, then
# the smaller delay cell. Latches, clock gates and ties keep theirs.
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] 1
  }
}
set smaller {}
foreach name [dict keys $masters] {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base drive]} { continue }
  if {[regexp {^sg13g2_(dl|lgcp|slgcp|tie|fill|decap|antenna|sighold|ebufn|einvn)} $base]} { continue }
  set options {}
  foreach step {1 2 4 8} {
    if {$step < $drive && [dict exists $masters ${base}_$step]} {
      lappend options ${base}_$step
    }
  }
  if {[llength $options]} {
    dict set smaller $name $options
  }
}
dict set smaller sg13g2_dlygate4sd3_1 {sg13g2_buf_1 sg13g2_dlygate4sd2_1}
dict set smaller sg13g2_dlygate4sd2_1 {sg13g2_buf_1}
dict set smaller sg13g2_dlygate4sd1_1 {sg13g2_buf_1}

proc output_pin {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} { return "" }
  set name [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]
  return [get_pins [string map {\[ \\[ \] \\]} $name]]
}

# Whether every pin of the net that a pin drives stays within its slew bar:
# recovery_slew on a gate, recovery_macro_slew on a macro or pad
proc slew_kept {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    set limit $::recovery_slew
    if {![[[[sta::sta_to_db_pin $other] getInst] getMaster] isCore]} {
      set limit $::recovery_macro_slew
    }
    if {[get_property $other slew_max] > $limit} {
      return 0
    }
  }
  return 1
}

set area_before [cell_area]
set recovered 0
if {$mode eq "func"} {
  # Clock network pins and pins on no constrained path have no finite
  # slack, and are left alone
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $smaller $master] || [$inst isDoNotTouch]} { continue }
    set pin [output_pin $inst]
    if {$pin eq "" || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} { continue }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6 || $slack < $recovery_slack} { continue }
    lappend candidates [list $slack [$inst getName]]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]

  foreach candidate $candidates {
    set name [lindex $candidate 1]
    set master [[[$block findInst $name] getMaster] getName]
    set pin [output_pin [$block findInst $name]]
    set hold_before [get_property $pin slack_min]
    set cell [get_cells [string map {\[ \\[ \] \\]} $name]]
    foreach option [dict get $smaller $master] {
      replace_cell $cell $option
      if {[get_property $pin slack_max] >= $recovery_slack && \
          [get_property $pin slack_min] >= min($hold_before, $recovery_hold) && \
          [slew_kept $pin]} {
        incr recovered
        break
      }
      replace_cell $cell $master
    }
  }
  lappend summary [format "area recovery: %d of %d cells smaller, %.0f to %.0f um2" \
    $recovered [llength $candidates] $area_before [cell_area]]
  puts [lindex $summary end]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets that the repair changes are timed on placement estimates (with the
# corner's wire capacitance), all others on the extracted parasitics, which
# are read again after the estimate.
global_route -start_incremental
estimate_parasitics -placement
read_corners $input

# After the swaps above the timer's worst slack read several nanoseconds
# low until the parasitics were read again, so the figure is taken here
if {$recovered} {
  lappend summary [slack_line "$mode recovered"]
}
# Setup is repaired to 0.3 ns on the estimate: the nets that a round
# changes read up to 0.3 ns better there than on its extraction (second and
# third rounds of the soft reset mends layout), and no more than 29
# endpoints stood under 0.3 ns after those rounds.
set setup_margin 0.30
if {$mode ne "shift"} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  set resized_for_slew [upsize_slew_drivers]
  set clock_buffers [fix_clock_slew]
  # Sizing, pin swaps and cloning first. Moves that merge or build nets
  # from their global routes stop the session on routes read back from the
  # guides: buffer removal with GRT-0703 ("no segment ... connects to the
  # pin position") and rebuffering with RSZ-0074 ("found route to 1 pins,
  # expected 2"), both on the first pass's database. Buffer removal stays
  # off; rebuffering runs second, and a stop there keeps what the first
  # round did.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
  lappend summary [slack_line "$mode sized"]
  if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
    if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal} message]} {
      puts "eco: rebuffering stopped: $message"
      lappend summary "rebuffering stopped: $message"
    }
  }
  repair_timing -hold -hold_margin 0.05
} else {
  set resized_for_slew 0
  set clock_buffers 0
  repair_timing -hold -hold_margin 0.05
}

# Only new and resized cells move in legalization
set changed {}
dict for {name state} [cell_state] {
  if {![dict exists $cells_before $name] || \
      [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] new or resized cells"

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

# Nets whose pins changed, or that reach a cell that moved or changed, lose
# their wires and are routed again
set cells_after [cell_state]
set nets_after  [net_state]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set rerouted 0
dict for {name pins} $nets_after {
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
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/eco_${mode}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $report_dir/eco_${mode}_drc.rpt
set detail_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$detail_args

set rounds 0
while {[check_antennas -report_file $report_dir/eco_${mode}_antennas.rpt] > 0 && $rounds < 3} {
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
set antenna_nets [check_antennas -report_file $report_dir/eco_${mode}_antennas.rpt]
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
  error "ECO route left $violations violations, $antenna_nets antenna nets and $unrouted unrouted nets"
}
write_db $build_dir/$output.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_corners $output
lappend summary [slack_line "$mode after"]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $report_dir/eco_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $report_dir/eco_${mode}_hold.rpt

set report [open $report_dir/eco_$mode.rpt w]
foreach line $summary {
  puts $report $line
}
puts $report [format "%-24s %d" "new or resized cells" [llength $changed]]
puts $report [format "%-24s %.0f um2" "standard cell area" [cell_area]]
puts $report [format "%-24s %d" "slew and load fixes" $resized_for_slew]
puts $report [format "%-24s %d" "clock leaf buffers" $clock_buffers]
puts $report [format "%-24s %d" "nets routed again" $rerouted]
puts $report [format "%-24s %d" "router violations" $violations]
puts $report [format "%-24s %d" "antenna nets" $antenna_nets]
puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
close $report
