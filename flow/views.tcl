# ============================================================================
# views.tcl  Hand-off views of the final chip
# ============================================================================

set project_root [file normalize [file dirname [file dirname [info script]]]]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pnr"}]
set views_dir    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set step         [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "physical"}]
set odb          $build_dir/6_final.odb
set start_time   [clock seconds]

if {$step ni {physical timing}} {
  utl::error FLW 70 "VIEW_STEP must be physical or timing, not $step"
}
if {![file readable $odb]} {
  utl::error FLW 78 "$odb can't be read"
}
file mkdir $views_dir

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 71 "$file was not written"
  }
  utl::info FLW 72 [format "%-36s %12d bytes" [file tail $file] [file size $file]]
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {$step eq "physical"} {
  read_db $odb
  set block [ord::get_db_block]

  write_abstract_lef -bloat_occupied_layers $views_dir/hearthstone.lef
  check_written $views_dir/hearthstone.lef

  # Physical cells, by their LEF class: core and pad-ring fillers, decaps,
  # taps, end caps, antenna diodes, corners and bond pads
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*|PAD_SPACER|COVER.*)$} \
             [$master getType]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} {
      incr removed
    }
  }
  utl::info FLW 73 "$removed physical cells of [llength [$block getInsts]] are left out of hearthstone.v"

  write_verilog $views_dir/hearthstone_physical.v
  check_written $views_dir/hearthstone_physical.v

  write_verilog -remove_cells $physical_cells $views_dir/hearthstone.v
  check_written $views_dir/hearthstone.v

  write_verilog -include_pwr_gnd $views_dir/hearthstone_lvs.v
  check_written $views_dir/hearthstone_lvs.v
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$step eq "timing"} {
  set corner       $::env(VIEW_CORNER)
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
  set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set sram_1p      RM_IHPSG13_1P_512x32_c2_bm_bist
  set sram_2p      RM_IHPSG13_2P_256x32_c2_bm_bist

  # Only this corner's libraries are read, because with both corners loaded
  # write_timing_model gives the fast model the slow corner's delays. They
  # are listed here as in common.tcl, which defines both corners.
  switch $corner {
    slow {
      set libraries [list \
        $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib \
        $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib \
        $project_root/views/asrc_dco_slow.lib]
    }
    typ {
      set libraries [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $sram_dir/lib/${sram_1p}_typ_1p20V_25C.lib \
        $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib \
        $project_root/views/asrc_dco_typ.lib]
    }
    fast {
      set libraries [list \
        $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib \
        $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib \
        $project_root/views/asrc_dco_fast.lib]
    }
    default {
      utl::error FLW 74 "VIEW_CORNER must be slow, typ or fast, not $corner"
    }
  }

  # The typical corner takes the extraction as written; the flow scales the
  # capacitance by 1.12 for the slow corner and 0.88 for the fast one
  set spef [expr {$corner eq "typ" ? "$build_dir/5_eco_pins.spef" : "$build_dir/5_eco_pins_$corner.spef"}]
  set sdc  $project_root/constraints/func.sdc
  foreach input [concat $libraries [list $spef $sdc]] {
    if {![file readable $input]} {
      utl::error FLW 75 "$input can't be read"
    }
  }

  define_corners $corner
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
  read_db $odb

  # Constraints, stopping on any name that matches nothing, as the flow's
  # stages do
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 76 "[llength $unmatched] names in func.sdc match nothing (warnings above)"
  }
  set_propagated_clock [all_clocks]

  # Parasitics, stopping on any net of the file that the design lacks
  utl::teeStringBegin
  read_spef -corner $corner $spef
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING (?:STA|ORD|EST)-\d+\].*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 77 "[llength $unmatched] warnings reading [file tail $spef] (above)"
  }
  report_parasitic_annotation

  report_checks -path_delay max -corner $corner -format end
  report_checks -path_delay min -corner $corner -format end

  set model $views_dir/hearthstone_func_$corner.lib
  write_timing_model -scene $corner -library_name hearthstone_func_$corner \
    -cell_name hearthstone $model
  check_written $model
}

utl::info FLW 79 [format "views %s%s: %d s" $step \
  [expr {$step eq "timing" ? " $corner" : ""}] [expr {[clock seconds] - $start_time}]]
