# ============================================================================
# route.tcl  Global routing, antenna repair and detailed routing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set start_time [clock seconds]
set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
scale_layer_rc
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

proc slack_line {stage} {
  set line [format "%-14s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $line
  return $line
}

# Total overflow from the last lines of a global route log
proc overflow_in {file} {
  set overflow ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  close $handle
  return $overflow
}

set summary {}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 is left mostly to pin access and Metal3 half free, which keeps
# detailed routing short on this kit. Macros block Metal1 to Metal4, so
# Metal5 carries most traffic across them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

utl::teeFileBegin $report_dir/route_global.rpt
global_route -allow_congestion -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt
utl::teeFileEnd

set overflow [overflow_in $report_dir/route_global.rpt]
if {$overflow eq "" || $overflow > 0} {
  write_db $build_dir/5_route_failed.odb
  error "global route left an overflow of $overflow (see $report_dir/route_congestion.rpt)"
}

estimate_parasitics -global_routing
lappend summary [slack_line "global route"]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Wire parasitics from the routes replace the placement estimate. Changed
# nets are routed again incrementally after legalization. The transmit
# outputs stay out of repair and of the figures, as after the clock tree:
# with both corners loaded their forwarded clocks are timed at the fast
# corner. Sign-off times them one corner at a time.
set tx_outputs [get_ports {tx_data[*] tx_fsync[*]}]
set_false_path -to $tx_outputs

# Design rules were repaired after the tree, and repair on global routes
# is slow, since every change is routed again: repair_design there took
# 50 minutes on the chip and then left 1,151 endpoints to repair_timing.
# Setup repair is therefore held to the worst fifth of the failing
# endpoints, and the ECO stage repairs on extracted parasitics.
set repair_limits [list -setup_margin 0.0 -repair_tns 20 -max_iterations 1000]
#
# Chains of rebuffer cells are taken out after the tree only: remove_buffers
# inside the router's incremental mode stopped the session with signal 11
# in GlobalRouter::removeNet (seven chained buffers, fourth pass).
global_route -start_incremental
repair_timing -setup {*}$repair_limits
repair_timing -hold -hold_margin 0.05
detailed_placement

# The incremental route after repair may end with overflow where
# legalization moved a new cell far from its net: a trial run of release
# 1.2's flow stopped there (GRT-0116, one cell moved 230 um). It is allowed
# to, and a full global route then gives the guides, held to the same bar
# as the first.
global_route -end_incremental -allow_congestion
utl::teeFileBegin $report_dir/route_global_repair.rpt
global_route -allow_congestion -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/route_congestion_repair.rpt
utl::teeFileEnd
set overflow [overflow_in $report_dir/route_global_repair.rpt]
if {$overflow eq "" || $overflow > 0} {
  write_db $build_dir/5_route_failed.odb
  error "global route after repair left an overflow of $overflow (see $report_dir/route_congestion_repair.rpt)"
}

estimate_parasitics -global_routing
lappend summary [slack_line "repaired"]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas_global.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $report_dir/route_drc.rpt

proc violations_in {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Signal and clock nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set detail_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$detail_args

# Long nets rerouted by the detailed router can break the antenna rules
# again. Each round adds diodes and routes their nets.
set rounds 0
while {[check_antennas -report_file $report_dir/route_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$detail_args
  incr rounds
}

set violations [violations_in $drc_report]
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
set unrouted [unrouted_nets]
global_connect

if {$violations > 0 || $antenna_nets > 0 || $unrouted > 0} {
  write_db $build_dir/5_route_failed.odb
  error "detailed route left $violations violations, $antenna_nets antenna nets and $unrouted unrouted nets (see $drc_report)"
}

write_db $build_dir/5_route.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The extracted parasitics reach the timer only through SPEF files, one for
# each corner (flow/parasitics.tcl)
extract_corners 5_route
lappend summary [slack_line "routed"]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $report_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt

set report [open $report_dir/route.rpt w]
foreach line $summary {
  puts $report $line
}
puts $report [format "%-24s %s" "global route overflow" $overflow]
puts $report [format "%-24s %d" "router violations" $violations]
puts $report [format "%-24s %d" "antenna nets" $antenna_nets]
puts $report [format "%-24s %d" "unrouted nets" $unrouted]
puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
close $report
