# ============================================================================
# pad_list.tcl  Pad list of the final layout
# ============================================================================

set project_root [file normalize [file dirname [file dirname [info script]]]]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pnr"}]
set views_dir    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set odb          $build_dir/6_final.odb
set pad_count    63

if {![file readable $odb]} {
  utl::error FLW 60 "$odb can't be read"
}
read_db $odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Pads and bond pads
# ----------------------------------------------------------------------------

set pad_insts  {}
set bond_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pad_insts $inst
  } elseif {[$master getType] eq "COVER"} {
    lappend bond_insts $inst
  }
}
if {[llength $pad_insts] != $pad_count} {
  utl::error FLW 61 "[llength $pad_insts] pad cells in $odb, expected $pad_count"
}

# The package connects to the bond pad, which abuts the pad cell's outer
# edge, so the net of a pad is read from its bond pad. For a supply pad no
# pin of the pad cell itself tells which rail it brings in.
proc bond_pad_of {pad} {
  set box [$pad getBBox]
  set found {}
  foreach bond $::bond_insts {
    set bond_box [$bond getBBox]
    if {[$bond_box xMin] <= [$box xMax] && [$box xMin] <= [$bond_box xMax] && \
        [$bond_box yMin] <= [$box yMax] && [$box yMin] <= [$bond_box yMax]} {
      lappend found $bond
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 62 "[$pad getName] touches [llength $found] bond pads, expected 1"
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 63 "[$inst getName]/$pin is not connected"
  }
  return [[$iterm getNet] getName]
}

# ----------------------------------------------------------------------------
# Supply domains
# ----------------------------------------------------------------------------

set domains {
  core   {VDD VSS}
  I/O    {IOVDD IOVSS}
  analog {AVDD AVSS}
}

proc domain_of {net} {
  dict for {name rails} $::domains {
    if {$net in $rails} {
      return "$name [join $rails /]"
    }
  }
  utl::error FLW 64 "supply net $net belongs to no known domain"
}

# ----------------------------------------------------------------------------
# Sides and order
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set rows {}
foreach pad $pad_insts {
  set box [$pad getBBox]
  set x   [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y   [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]

  # Nearest die edge
  set edges [list \
    west  [expr {$x - [um [$die xMin]]}] \
    east  [expr {[um [$die xMax]] - $x}] \
    south [expr {$y - [um [$die yMin]]}] \
    north [expr {[um [$die yMax]] - $y}]]
  set side  west
  set reach [dict get $edges west]
  dict for {edge distance} $edges {
    if {$distance < $reach} {
      set side  $edge
      set reach $distance
    }
  }

  set bond [bond_pad_of $pad]
  set bond_box [$bond getBBox]
  set bond_x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]]
  set bond_y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]]

  set bond_net [[$bond findITerm pad] getNet]
  if {$bond_net eq "NULL"} {
    utl::error FLW 65 "bond pad [$bond getName] of [$pad getName] has no net"
  }
  set net [$bond_net getName]
  if {[$bond_net getSigType] in {POWER GROUND}} {
    set domain [domain_of $net]
  } else {
    set domain [domain_of [net_of $pad iovdd]]
  }

  set along [expr {$side in {west east} ? $y : $x}]
  lappend rows [list $side $along $x $y $bond_x $bond_y [[$pad getMaster] getName] [$pad getName] $net $domain]
}

set table {}
foreach side {west east north south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along x y bond_x bond_y cell inst net domain
    lappend table [list $side [incr order] \
      [format %.3f $x] [format %.3f $y] [format %.3f $bond_x] [format %.3f $bond_y] \
      $cell $inst $net $domain]
  }
}
if {[llength $table] != $pad_count} {
  utl::error FLW 66 "[llength $table] pads sorted onto the sides, expected $pad_count"
}

# ----------------------------------------------------------------------------
# CSV
# ----------------------------------------------------------------------------

set header {side order x_um y_um bond_x_um bond_y_um cell instance net domain}
file mkdir $views_dir
set csv [open $views_dir/pad_list.csv w]
puts $csv [join $header ,]
foreach row $table {
  puts $csv [join $row ,]
}
close $csv

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

# The file carries no date, so that it changes only with the layout
set counts {}
foreach side {west east north south} {
  lappend counts "[llength [lsearch -all -index 0 $table $side]] on the $side side"
}
set doc [open $project_root/doc/pad_list.rst w]
# The header names the database by its place in the build folder, not by
# the folder's own path, so that the page is the same for every checkout
# and build folder that hold the same layout.
puts $doc ".. Generated by flow/pad_list.tcl from the final database (pnr/6_final.odb"
puts $doc "   of the build folder). Regenerate it rather than edit it."
puts $doc ""
puts $doc "========================="
puts $doc "Hearthstone-ASRC Pad List"
puts $doc "========================="
puts $doc ""
puts $doc "1 Pads"
puts $doc "======"
puts $doc ""
puts $doc "The chip has $pad_count pads in its pad ring, with [lindex $counts 0],"
puts $doc "[lindex $counts 1], [lindex $counts 2] and [lindex $counts 3]."
puts $doc "The west and east sides are numbered from south to north, and the north"
puts $doc "and south sides from west to east. Coordinates are the centres of the pad"
puts $doc "cell and of its bond pad in um, with the origin at the lower-left corner"
puts $doc "of the die. The domain of a supply pad is the pair of rails that it"
puts $doc "belongs to, and that of a signal pad is the pair that powers its driver"
puts $doc "and receiver."
puts $doc "Table 1 gives the pads."
puts $doc ""
# Simple table, each column as wide as its widest entry
set titles {Side Order {X (um)} {Y (um)} {Bond X (um)} {Bond Y (um)} Cell Instance Net Domain}
set cells {}
foreach row $table {
  set line {}
  foreach field $row column $header {
    if {$column in {cell instance net}} {
      set field "``$field``"
    }
    lappend line $field
  }
  lappend cells $line
}
set widths {}
foreach title $titles index [lsearch -all $titles *] {
  set width [string length $title]
  foreach line $cells {
    set width [expr {max($width, [string length [lindex $line $index]])}]
  }
  lappend widths $width
}
proc table_line {fields widths} {
  set padded {}
  foreach field $fields width $widths {
    lappend padded [format "%-*s" $width $field]
  }
  return [string trimright "   [join $padded {  }]"]
}
set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}

puts $doc ".. table:: Table 1. Pads"
puts $doc ""
puts $doc [table_line $rule $widths]
puts $doc [table_line $titles $widths]
puts $doc [table_line $rule $widths]
foreach line $cells {
  puts $doc [table_line $line $widths]
}
puts $doc [table_line $rule $widths]
close $doc

utl::info FLW 67 "$pad_count pads written to $views_dir/pad_list.csv and doc/pad_list.rst"
