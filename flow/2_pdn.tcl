# Power grid

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Give M8 and M9 a resistance for the grid analysis
foreach {layer resistance} $strap_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Find the core and the macros
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# A VDD and VSS pair on M9 spans this far either side of its centre
set pair_half [expr {$strap_pair_gap / 2 + $strap_width_m9}]
set pair_centres {}
proc pair_fits {centre} {
  foreach placed $::pair_centres {
    if {abs($placed - $centre) < 2 * $::pair_half + $::strap_clearance} {
      return 0
    }
  }
  return 1
}
proc pair_inside {x1 x2} {
  foreach placed $::pair_centres {
    if {$placed - $::pair_half >= $x1 && $placed + $::pair_half <= $x2} {
      return 1
    }
  }
  return 0
}

# Put a pair over every macro, to reach its M4 supply pins
foreach box [lsort -real -index 0 $macro_boxes] {
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {[pair_fits $centre]} {
    lappend pair_centres $centre
  }
}
set macro_pairs [llength $pair_centres]

# Put a pair over every row segment that no pair covers yet, which takes in
# the macro channels and the strips between macros, edges and the keep-out.
# M8 runs along the rails and joins them only through M9 stacks, so every
# segment needs an M9 pair of its own.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set segment [list [um [$box xMin]] [um [$box xMax]]]
  if {[lsearch -exact $segments $segment] < 0} {
    lappend segments $segment
  }
}
set segment_pairs 0
foreach segment [lsort -real -index 0 $segments] {
  lassign $segment x1 x2
  if {[pair_inside $x1 $x2]} {
    continue
  }
  if {$x2 - $x1 < 2 * $pair_half} {
    error [format "Power grid: row segment %.3f-%.3f is too narrow for a strap pair" $x1 $x2]
  }
  lappend pair_centres [expr {($x1 + $x2) / 2}]
  incr segment_pairs
}

# Fill the gaps between pairs at no more than the regular pitch
set edges [concat [expr {$core_llx - $pair_half}] [lsort -real $pair_centres] \
  [expr {$core_urx + $pair_half}]]
set regular_pairs 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set count [expr {int(ceil(($right - $left) / $strap_pitch_m9)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    lappend pair_centres [expr {$left + $i * ($right - $left) / ($count + 1)}]
    incr regular_pairs
  }
}
puts "Power grid: M9 pairs over macros $macro_pairs, over row segments $segment_pairs, regular $regular_pairs"
puts "Power grid: M9 pair centres [lmap centre [lsort -real $pair_centres] {format %.2f $centre}]"

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails on M1 and M2 and the M9 pairs, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9 -starts_with POWER
foreach layer $rail_layers {
  add_pdn_stripe -grid core_grid -layer $layer -width $rail_width -followpins
}
set core_width [expr {$core_urx - $core_llx}]
foreach centre [lsort -real $pair_centres] {
  set offset [expr {$centre - $core_llx - $pair_half + $strap_width_m9 / 2}]
  add_pdn_stripe -grid core_grid -layer M9 -width $strap_width_m9 -spacing $strap_pair_gap \
    -pitch $core_width -offset $offset -number_of_straps 2 -starts_with POWER -extend_to_boundary
}

# Join the rails to M9 by via stacks with a safe cut pitch
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -cut_pitch $cut_pitch_rail_stack

# Join the macros' M4 supply pins to the M9 straps above them
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [list $macro_master] \
  -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {M4 M9} -cut_pitch $cut_pitch_rail_stack

pdngen

# The grid builder takes the rows between M8 straps that run parallel to the
# rails for unfed channels, so the M8 straps are drawn here, after it. Each
# piece lies on a rail of its own net and joins the rail and M9 through the
# stacks that M9 drops onto that rail.
proc m8_blocks {net} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M8" ni $layers} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

# Find what an M8 strap must keep clear of: the macros and the other net
set m8_layer [[ord::get_db_tech] findLayer M8]
set spacing [expr {round($strap_spacing_m8 * $dbu)}]
set macro_margin [expr {round($strap_macro_margin_m8 * $dbu)}]
set macro_blocks {}
foreach box $macro_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  lappend macro_blocks [list [expr {$x1 - $macro_margin}] [expr {$y1 - $macro_margin}] \
    [expr {$x2 + $macro_margin}] [expr {$y2 + $macro_margin}]]
}
set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]
array set other_net {VDD VSS VSS VDD}

# Find the net whose rail runs along the bottom of the core
set bottom_net ""
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2"
          && [$sbox yMin] + [$sbox yMax] == 2 * [$core yMin]} {
        set bottom_net $net
      }
    }
  }
}
if {$bottom_net eq "" || $strap_rows_apart_m8 % 2 != 1} {
  error "Power grid: no rail on the core's bottom edge, or an even M8 row offset"
}

set m8_pieces 0
foreach net [list $bottom_net $other_net($bottom_net)] first_row [list 0 $strap_rows_apart_m8] {
  set own [m8_blocks $net]
  set blocks [concat [m8_blocks $other_net($net)] $macro_blocks]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set half [expr {round($strap_width_m8 * $dbu / 2)}]
  set first [expr {[$core yMin] + round($first_row * $row_height * $dbu)}]
  for {set y $first} {$y + $half <= [$core yMax]} {incr y [expr {round($strap_pitch_m8 * $dbu)}]} {
    set y1 [expr {$y - $half}]
    set y2 [expr {$y + $half}]

    # Cut the strap around every block within spacing of it
    set cuts {}
    foreach box $blocks {
      lassign $box bx1 by1 bx2 by2
      if {$by2 + $spacing > $y1 && $by1 - $spacing < $y2} {
        lappend cuts [list [expr {$bx1 - $spacing}] [expr {$bx2 + $spacing}]]
      }
    }
    set x [$core xMin]
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx1 cx2
      if {$cx1 > $x} {
        lappend pieces [list $x $cx1]
      }
      set x [expr {max($x, $cx2)}]
    }
    if {$x < [$core xMax]} {
      lappend pieces [list $x [$core xMax]]
    }

    # Keep the pieces that land on a stack of their own net
    foreach piece $pieces {
      lassign $piece x1 x2
      foreach box $own {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
          odb::dbSBox_create $swire $m8_layer $x1 $y1 $x2 $y2 STRIPE
          incr m8_pieces
          break
        }
      }
    }
  }
}
puts "Power grid: $m8_pieces M8 strap pieces over the rails"
if {$m8_pieces == 0} {
  error "Power grid: no M8 strap could be laid"
}

# Check both supplies and every cell's supply pins
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

write_db $layout_dir/2_pdn.odb
