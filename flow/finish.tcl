# ============================================================================
# finish.tcl  Filler cells, final database, DEF, netlist and picture
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set start_time [clock seconds]
set ::clock_tree_built 1
load_stage $build_dir/5_eco_pins.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# The rows are closed with plain fillers, since decap cells break M1.b next
# to some cells on this kit. The wide fillers are needed for density: they
# hold 28% Activ and 28% GatPoly against 17% and 14% for sg13g2_fill_2, and
# with the narrow ones alone the die stays under the 35% Activ minimum.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# Density fill stays out of the DCO and its halo, which the floorplan holds
# as a placement blockage around the macro.
set dco_box [[$block findInst u_dco] getBBox]
set keepouts [open $build_dir/6_final.keepouts w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$dco_box xMin] && [$box yMin] <= [$dco_box yMin] && \
      [$box xMax] >= [$dco_box xMax] && [$box yMax] >= [$dco_box yMax]} {
    puts $keepouts [format "%.3f %.3f %.3f %.3f" \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $keepouts

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fillers
  }
}
set report [open $report_dir/finish.rpt w]
puts $report [format "%-24s %d" "filler cells" $fillers]
puts $report [format "%-24s %d" "instances" [llength [$block getInsts]]]
puts $report [format "%-24s %d s" "run time" [expr {[clock seconds] - $start_time}]]
close $report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The top-metal grid is left out, as it would hide the routes below it.
set ::env(QT_QPA_PLATFORM) offscreen
set picture [file normalize $report_dir/final.png]
gui::show "
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::set_display_controls {Layers/TopMetal1} visible false
  gui::set_display_controls {Layers/TopMetal2} visible false
  gui::set_display_controls {Layers/TopVia1} visible false
  gui::set_display_controls {Layers/TopVia2} visible false
  gui::fit
  save_image -width 2000 $picture
" false
