# Floorplan and scan check

source [file join [file dirname [info script]] settings.tcl]

# Read the placed design unless a test has loaded one
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  read_db [setting_from_env CHECK_DATABASE $layout_dir/5_place.odb]
  set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set failures 0
proc result {name passed figure} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [um [$core dx]] [um [$core dy]]]

# Outline
set ratio [expr {$die_width / $die_height}]
result outline_aspect [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "%.3f (target %.3f)" $ratio $aspect_ratio]
if {$die_area ne ""} {
  result outline_area [expr {$die_width * $die_height <= $die_area}] \
    [format "%.0f um2 (limit %.0f)" [expr {$die_width * $die_height}] $die_area]
}

# Keep-out: a placement blockage and M1 to M5 obstructions that cover the
# required corner
set keepout_x [expr {[$die xMax] - round([keepout_width $die_width] * $dbu)}]
set keepout_y [expr {[$die yMax] - round([keepout_height $die_height] * $dbu)}]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y \
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
result keepout_blockage [expr {[llength $keepout] == 4}] \
  [format "corner from (%.3f, %.3f) needed" [um $keepout_x] [um $keepout_y]]
if {[llength $keepout] != 4} {
  set keepout [list $keepout_x $keepout_y [$die xMax] [$die yMax]]
}
lassign $keepout kx1 ky1 kx2 ky2
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $keepout_layers {
  if {$layer ni $obstructed} {
    lappend missing $layer
  }
}
result keepout_routing_blockage [expr {[llength $missing] == 0}] \
  "blocked [lsort $obstructed], missing [llength $missing] [join $missing]"

# Nothing below M6 inside the keep-out: cells, supply wires, signal wires, pins
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
    lappend intruders [$inst getName]
  }
}
result keepout_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside [lrange $intruders 0 4]"
proc low_layer {layer} {
  return [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < 6 \
                || [$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] < 6}]
}
# Routed wires are read shape by shape through an iterator
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set low_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps $sbox $kx1 $ky1 $kx2 $ky2]} {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$sbox getTechLayer]
        }
        if {[low_layer $layer]} {
          incr low_wires
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
      if {![overlaps $shape $kx1 $ky1 $kx2 $ky2]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[low_layer $layer]} {
        incr low_wires
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $kx1 $ky1 $kx2 $ky2] && [low_layer [$box getTechLayer]]} {
        incr low_wires
      }
    }
  }
}
result keepout_wires [expr {$low_wires == 0}] "$low_wires shapes below M6"

# Utilization at the floorplan, from the synthesized area that the floorplan
# kept, and as placed
set macro_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set usable [expr {[um [$core dx]] * [um [$core dy]] \
  - [um [expr {[$core xMax] - $kx1}]] * [um [expr {[$core yMax] - $ky1}]]}]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  result utilization_floorplan 0 "no synthesized area in the database"
} else {
  set utilization_floorplan [expr {([$property getValue] + $macro_area) / $usable}]
  result utilization_floorplan \
    [expr {abs($utilization_floorplan - $utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (target %.0f%% +- %.0f)" [expr {100 * $utilization_floorplan}] \
      [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}
puts [format "INFO utilization_placed: %.2f%% of %.0f um2, macros and cells less taps, fill and decap" \
  [expr {100 * ($placed_area + $macro_area) / $usable}] $usable]

# Macros: orientation, facing pairs and bank positions
array set macro_of {}
foreach inst $macros {
  if {[regexp {gen_bank\\?\[(\d+)\\?\].*gen_way\\?\[(\d+)\\?\]} [$inst getName] -> bank way]} {
    set macro_of($bank,$way) $inst
  }
}
result macro_count [expr {[array size macro_of] == 16 && [llength $macros] == 16}] \
  "[array size macro_of] banked of [llength $macros]"
set orient_errors {}
set pair_errors {}
set position_errors {}
set tolerance [expr {round(1.0 * $dbu)}]
foreach bank {0 1 2 3} {
  foreach pair {0 1} {
    set left_key $bank,[expr {2 * $pair}]
    set right_key $bank,[expr {2 * $pair + 1}]
    if {![info exists macro_of($left_key)] || ![info exists macro_of($right_key)]} {
      lappend pair_errors "bank $bank pair $pair missing"
      continue
    }
    set left $macro_of($left_key)
    set right $macro_of($right_key)
    if {[$left getOrient] ne "MY"} {
      lappend orient_errors "[$left getName] [$left getOrient]"
    }
    if {[$right getOrient] ne "R0"} {
      lappend orient_errors "[$right getName] [$right getOrient]"
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {abs($channel - $macro_channel) > 0.5 || [[$left getBBox] yMin] != [[$right getBBox] yMin]} {
      lappend pair_errors [format "bank %d pair %d channel %.3f" $bank $pair $channel]
    }
    set box [$left getBBox]
    if {$bank in $banks_north && ([$core yMax] - [$box yMax] > $tolerance || [$box xMax] > $kx1)} {
      lappend position_errors "bank $bank is not on the north edge west of the keep-out"
    }
    if {$bank in $banks_south_west && ([$box yMin] - [$core yMin] > $tolerance \
        || $pair == 0 && [$box xMin] - [$core xMin] > $tolerance)} {
      lappend position_errors "bank $bank is not in the south-west corner"
    }
    set box [$right getBBox]
    if {$bank in $banks_south_east && ([$box yMin] - [$core yMin] > $tolerance \
        || $pair == 1 && [$core xMax] - [$box xMax] > $tolerance)} {
      lappend position_errors "bank $bank is not in the south-east corner"
    }
  }
}
result macro_orientation [expr {[llength $orient_errors] == 0}] \
  "[llength $orient_errors] wrong [lrange $orient_errors 0 3]"
result macro_pairs [expr {[llength $pair_errors] == 0}] \
  "[expr {8 - [llength $pair_errors]}] of 8 facing pairs [lrange $pair_errors 0 3]"
result macro_positions [expr {[llength $position_errors] == 0}] \
  "[llength $position_errors] misplaced [lrange $position_errors 0 3]"

# Pins: every port on its edge, on M4 to M6, east ports below the keep-out
array set bus_width {}
foreach bterm [$block getBTerms] {
  regexp {^([^\[]+)} [$bterm getName] -> base
  incr bus_width($base)
}
array set edge_count {left 0 right 0 top 0 bottom 0}
set pin_errors {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index
  if {[regexp {^(snp_|cpl_|clk_core$|rst_core_n$)} $base]} {
    set expected bottom
  } elseif {[regexp {^(ring_|clk_ring$|rst_ring_n$|test_mode$|mbist_mode$|scan_)} $base]} {
    set expected top
  } elseif {[regexp {^(fill_|inv_|ack_|core_active$)} $base] && $index ne ""} {
    set expected [expr {$index / ($bus_width($base) / 8) < 4 ? "left" : "right"}]
  } else {
    set expected none
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_errors "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
  } else {
    set edge inside
  }
  if {$edge ne "inside"} {
    incr edge_count($edge)
  }
  if {$edge ne $expected} {
    lappend pin_errors "$name on $edge, not $expected"
  } elseif {$layer ni {M4 M5 M6}} {
    lappend pin_errors "$name on $layer"
  } elseif {[overlaps $box $kx1 $ky1 $kx2 $ky2]} {
    lappend pin_errors "$name in the keep-out"
  }
}
result pin_edges [expr {[llength $pin_errors] == 0}] \
  "west $edge_count(left), east $edge_count(right), south $edge_count(bottom), north $edge_count(top); [llength $pin_errors] wrong [lrange $pin_errors 0 3]"

# Taps: one in every row segment shorter than the stock step's reach
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend tap_boxes [$inst getBBox]
  }
}
set short_rows 0
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] >= $short_row_width} {
    continue
  }
  incr short_rows
  set tapped 0
  foreach tap $tap_boxes {
    if {[$tap yMin] >= [$box yMin] && [$tap yMax] <= [$box yMax] \
        && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    lappend untapped [format "%s (%.3f, %.3f)" [$row getName] [um [$box xMin]] [um [$box yMin]]]
  }
}
foreach segment $untapped {
  puts "  untapped row segment $segment"
}
result short_row_taps [expr {[llength $untapped] == 0}] \
  "[llength $untapped] of $short_rows segments under $short_row_width um without a tap"

# Scan chains, traced through the netlist from each scan_in port. Repair may
# have put buffers or inverters on a hop, so the trace passes through those.
proc reachable {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}
set scan_errors {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend scan_errors "no scan_in\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last NULL
  set reaches_out 0
  while {$length <= $scan_chain_limit * 2} {
    set next NULL
    foreach item [reachable $net] {
      if {$item eq "scan_out\[$chain\]"} {
        set reaches_out 1
      } elseif {[string match *_dbInst $item]} {
        set next $item
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last eq "NULL"} {
    lappend scan_errors "chain $chain is empty"
  } else {
    foreach pattern $chain_end_patterns {
      if {[string match $pattern [$last getName]]} {
        lappend scan_errors "chain $chain ends on [$last getName]"
      }
    }
  }
  if {!$reaches_out} {
    lappend scan_errors "chain $chain does not reach scan_out\[$chain\]"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set stitched [expr {[tcl::mathop::+ {*}$lengths]}]
result scan_chains [expr {[llength $scan_errors] == 0 && $stitched == $flop_count}] \
  "$stitched of $flop_count flops stitched [lrange $scan_errors 0 3]"
result scan_chain_length [expr {$longest <= $scan_chain_limit}] \
  "longest $longest (limit $scan_chain_limit)"
result scan_balance [expr {$spread <= $scan_balance}] \
  [format "lengths %d to %d, spread %.1f%% (limit %.0f%%)" $shortest $longest \
    [expr {100 * $spread}] [expr {100 * $scan_balance}]]
puts "INFO scan_chain_lengths: $lengths"

# Routing layers: signals on M1 to M7
set top_layer [$block getMaxRoutingLayer]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
set top_name [expr {$top_layer > 0 ? [[[$block getTech] findRoutingLayer $top_layer] getName] : "unset"}]
result signal_layers [expr {$top_layer > 0 && $top_layer <= 7 && $high_wires == 0}] \
  "highest routing layer $top_name, $high_wires signal shapes above M7"

if {$failures > 0} {
  puts "Floorplan check: $failures checks failed"
  exit 1
}
puts "Floorplan check: all checks passed"
exit 0
