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
# M8 runs along the rails, so only M9 can feed such a segment.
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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/2_pdn.odb
