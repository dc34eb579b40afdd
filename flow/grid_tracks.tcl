# Supply grid tracks and macro feeds

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/2_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Collect the supply shapes by layer, each via split into its pads
set shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        dict lappend shapes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Count the vertical tracks that pass within spacing of a supply shape
foreach layer_name {M3 M5 M7} {
  set layer [$tech findLayer $layer_name]
  set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set spans {}
  if {[dict exists $shapes $layer_name]} {
    foreach box [dict get $shapes $layer_name] {
      lappend spans [list [expr {[lindex $box 0] - $reach}] [expr {[lindex $box 2] + $reach}]]
    }
  }
  set blocked 0
  set index 0
  set spans [lsort -integer -index 0 $spans]
  set reach_end -1
  foreach x $tracks {
    while {$index < [llength $spans] && [lindex $spans $index 0] <= $x} {
      set reach_end [expr {max($reach_end, [lindex $spans $index 1])}]
      incr index
    }
    if {$x <= $reach_end} {
      incr blocked
    }
  }
  puts [format "Grid tracks: %s %d of %d blocked (%.1f%%)" $layer_name $blocked [llength $tracks] \
    [expr {100.0 * $blocked / [llength $tracks]}]]
}

# Count the stacks that land on each macro's M4 supply pins
set unfed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4" && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    dict set feeds [$inst getName] $net $count
    if {$count == 0} {
      lappend unfed "[$inst getName] $net"
    }
  }
}
set counts [lsort -integer [lmap {name nets} $feeds {expr {[dict get $nets VDD] + [dict get $nets VSS]}}]]
puts "Grid feeds: [dict size $feeds] macros, [lindex $counts 0] to [lindex $counts end] M4 vias each"
if {[llength $unfed] > 0} {
  error "Grid feeds: no via on [join $unfed {, }]"
}
