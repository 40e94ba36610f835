# ============================================================================
# parasitics.tcl  Extraction of the routed chip for the flow's own timing
# ============================================================================
#
# One set of extraction rules serves every corner. The sign-off SPEF of the
# slow corner carries 1.12 times the extracted capacitance and that of the
# fast corner 0.88 times (their *C_UNIT lines read 1.12 PF and 0.88 PF), so
# the flow writes the same two scaled copies and times each corner with its
# own. With the nominal file at both corners the first full pass reported
# -0.001 ns after its ECO where sign-off read -0.41 ns.

set cap_scale(slow) 1.12
set cap_scale(fast) 0.88

# Writes NAME.spef from the routed database and NAME_slow.spef and
# NAME_fast.spef beside it, and reads each into its corner.
proc extract_corners {name} {
  global platform_dir build_dir cap_scale
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    set in  [open $build_dir/$name.spef]
    set out [open $build_dir/${name}_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $cap_scale($corner)}] $unit"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      utl::error FLW 40 "$name.spef has no *C_UNIT line to scale for the $corner corner"
    }
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

# The same factors on the platform's per-layer wire capacitance, for the
# estimates from placement and global routing. Resistance stays as it is.
proc scale_layer_rc {} {
  global platform_dir cap_scale
  set handle [open $platform_dir/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  set scaled 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
           $line -> layer res cap]} {
      foreach corner {slow fast} {
        set_layer_rc -corner $corner -layer $layer -resistance $res \
          -capacitance [expr {$cap * $cap_scale($corner)}]
      }
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                 $line -> kind res cap]} {
      foreach corner {slow fast} {
        set_wire_rc -corner $corner $kind -resistance $res \
          -capacitance [expr {$cap * $cap_scale($corner)}]
      }
      incr scaled
    }
  }
  if {$scaled != 7} {
    utl::error FLW 41 "setRC.tcl: scaled $scaled layer and wire settings, expected 7"
  }
}

# Reads NAME_slow.spef and NAME_fast.spef, written by extract_corners, again
proc read_corners {name} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}
