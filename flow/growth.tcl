# ============================================================================
# growth.tcl  Cell growth from synthesis to the final layout, by class
# ============================================================================

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pnr"}]
set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/hearthstone.v"}]
set output    $build_dir/reports/growth.rpt

# Stages in flow order, with the session that writes each. GROWTH_STAGES
# picks some of them, for a build from an older flow.
set stages {
  3_place      "placement and scan"
  4_1_tree     "clock tree"
  4_2_repair   "repair after the tree (func)"
  4_cts        "hold repair (shift)"
  5_route      "repair at global route (func)"
  5_eco_func   "ECO round 1 (func)"
  5_eco_func2  "ECO round 2 (func)"
  5_eco_func3  "ECO round 3 (func)"
  5_eco        "ECO hold (shift)"
  5_eco_pins   "last ECO: area recovery, pins over a limit"
  6_final      "fill and final"
}
if {[info exists ::env(GROWTH_STAGES)]} {
  set stages [dict filter $stages key {*}$::env(GROWTH_STAGES)]
}

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

# Instance and master of every standard cell, from the netlist's instance
# lines ("sg13g2_nand2_1 _12345_ (")
set synth_master [dict create]
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(sg13g2_\S+)\s+(\S+)\s*\($} $line -> master name]} {
    if {[string match sg13g2_IOPad* $master]} { continue }
    dict set synth_master [string map {\\ {}} $name] $master
  }
}
close $handle
if {[dict size $synth_master] == 0} {
  error "growth: no standard cell read from $netlist"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc cell_class {name master} {
  # The receive clocks' delay cells are delay gates of the clock trees
  if {[string match rx?_delay* $name]} { return clock }
  switch -glob -- $master {
    sg13g2_fill_* - sg13g2_decap_* { return filler }
    sg13g2_antennanp              { return antenna }
    sg13g2_tiehi - sg13g2_tielo   { return tie }
    sg13g2_dlygate*               { return hold }
    sg13g2_IOPad* - sg13g2_Corner* - sg13g2_Filler* - bondpad_* { return pad }
  }
  switch -glob -- $name {
    clkbuf_* - clkload* - *_clkbuf - rx?_delay* - eco_clk_* - \
    eco_pin_clk_*                                          { return clock }
    hold*                                                  { return hold }
    wire* - max_length* - fanout* - split* - rebuffer* - \
    eco_slew_* - eco_pin_* - buffer* - input* - output* - load* - \
    place*                                                 { return buffer }
    clone*                                                 { return clone }
    scan_lockup_*                                          { return scan }
  }
  return other
}

proc read_stage {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

set classes {logic clock hold buffer clone antenna tie scan other}
set previous [dict create]
set rows {}
set final_counts {}
foreach {stage description} $stages {
  set path $build_dir/$stage.odb
  if {![file exists $path]} {
    error "growth: $path is missing"
  }
  set db     [read_stage $path]
  set block  [[$db getChip] getBlock]
  set dbu    [[$db getTech] getDbUnitsPerMicron]
  set count  [dict create]
  set area   [dict create]
  set resized_area 0.0
  set current [dict create]
  foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    set master_name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $synth_master $name]} {
      set class logic
    } else {
      set class [cell_class $name $master_name]
    }
    if {$class in {filler pad}} { continue }
    dict set current $name [list $master_name $cell_area]
    if {![dict exists $previous $name]} {
      dict incr count $class
      dict set area $class [expr {[dict get $area $class] + $cell_area}]
    } elseif {[lindex [dict get $previous $name] 0] ne $master_name} {
      set resized_area [expr {$resized_area + $cell_area - [lindex [dict get $previous $name] 1]}]
    }
  }
  set removed 0
  dict for {name state} $previous {
    if {![dict exists $current $name]} { incr removed }
  }
  set total_area 0.0
  dict for {name state} $current {
    set total_area [expr {$total_area + [lindex $state 1]}]
  }
  lappend rows [list $stage $description $count $area $resized_area $removed [dict size $current] $total_area]
  set previous $current
  odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set synth_count [dict size $synth_master]
set report [open $output w]
puts $report "Cell growth from the synthesized netlist ($synth_count standard cells, pads apart)"
puts $report "Generated by flow/growth.tcl from $netlist and the stage databases in $build_dir."
puts $report ""
puts $report "New cells by class in each stage (area in um2 in parentheses); resized is the"
puts $report "area change of cells that kept their name and changed size. The first row"
puts $report "counts the synthesized cells that reach placement as logic."
puts $report ""
set header [format "%-12s" stage]
foreach class $classes {
  append header [format " %15s" $class]
}
append header [format " %10s %8s %8s %11s" resized removed cells area]
puts $report $header
foreach row $rows {
  lassign $row stage description count area resized removed cells total
  set line [format "%-12s" $stage]
  foreach class $classes {
    append line [format " %15s" [format "%d (%.0f)" [dict get $count $class] [dict get $area $class]]]
  }
  append line [format " %10.0f %8d %8d %11.0f" $resized $removed $cells $total]
  puts $report $line
}
puts $report ""
foreach {stage description} $stages {
  puts $report [format "%-12s %s" $stage $description]
}
close $report
puts "growth: written to $output"
