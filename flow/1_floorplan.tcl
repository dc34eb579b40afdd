# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist and constraints
read_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_file
source $rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: standard cells %.0f um2, %d macros %.0f um2" \
  $cell_area [llength $macros] $macro_area]

# Size the die for the target utilization over the core less the keep-out.
# The die is 3:2 and the keep-out is measured on the die, so solve by bisection.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
if {$die_area eq ""} {
  set needed [expr {($cell_area + $macro_area) / $utilization}]
  proc usable_core_area {height} {
    set width [expr {$height * $::aspect_ratio}]
    set core [expr {($width - 2 * $::core_margin) * ($height - 2 * $::core_margin)}]
    set keepout [expr {([keepout_width $width] - $::core_margin) \
                       * ([keepout_height $height] - $::core_margin)}]
    return [expr {$core - $keepout}]
  }
  set low 10.0
  set high 2000.0
  while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[usable_core_area $middle] < $needed} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set core_width [snap_up [expr {$high * $aspect_ratio - 2 * $core_margin}] $site_width]
  set core_height [snap_up [expr {$high - 2 * $core_margin}] $row_height]
} else {
  # Fit the largest 3:2 die of the given area onto the row grid
  set height [expr {sqrt($die_area / $aspect_ratio)}]
  set core_width [snap_down [expr {$height * $aspect_ratio - 2 * $core_margin}] $site_width]
  set core_height [snap_down [expr {$height - 2 * $core_margin}] $row_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_file
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# Keep-out in the north-east corner, snapped outward to the row grid
set keepout_llx [expr {$core_llx + [snap_down \
  [expr {$die_width - [keepout_width $die_width] - $core_llx}] $site_width]}]
set keepout_lly [expr {$core_lly + [snap_down \
  [expr {$die_height - [keepout_height $die_height] - $core_lly}] $row_height]}]
puts [format "Floorplan: keep-out from (%.3f, %.3f) to the north-east corner" \
  $keepout_llx $keepout_lly]

# Sort the macros by bank and way
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
array set macro_of {}
foreach inst $macros {
  if {![regexp {gen_bank\\?\[(\d+)\\?\].*gen_way\\?\[(\d+)\\?\]} [$inst getName] -> bank way]} {
    error "Floorplan: macro [$inst getName] has no bank and way in its name"
  }
  set macro_of($bank,$way) $inst
}
if {[array size macro_of] != 16} {
  error "Floorplan: expected 16 macros, found [array size macro_of]"
}

# Place a macro on the M4 track grid inside the core. The placer snaps the
# pins to the nearest track, which can push a flush macro past the core edge
# by up to half a pitch, so such a macro is moved down a track at a time.
proc place_in_core {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  for {set step 0} {$step < 4} {incr step} {
    set box [$inst getBBox]
    set overshoot [expr {[um [$box yMax]] - $::core_ury}]
    if {$overshoot <= 0} {
      break
    }
    set y [expr {$y - $overshoot - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# Place one bank as two facing pairs from x: ways 0 and 2 are mirrored so
# that their pins face ways 1 and 3 across a channel.
set pair_width [expr {2 * $macro_width + $macro_channel}]
set bank_width [expr {2 * $pair_width + $macro_back_gap}]
proc place_bank {bank x y} {
  foreach pair {0 1} {
    set pair_x [expr {$x + $pair * ($::pair_width + $::macro_back_gap)}]
    place_in_core $::macro_of($bank,[expr {2 * $pair}]) $pair_x $y MY
    place_in_core $::macro_of($bank,[expr {2 * $pair + 1}]) \
      [expr {$pair_x + $::macro_width + $::macro_channel}] $y R0
  }
}

# Place banks 0 and 1 along the north edge, 2 south-west and 3 south-east
set north_y [expr {$core_ury - $macro_height}]
set position 0
foreach bank $banks_north {
  place_bank $bank [expr {$core_llx + $position * ($bank_width + $macro_back_gap)}] $north_y
  incr position
}
foreach bank $banks_south_west {
  place_bank $bank $core_llx $core_lly
}
foreach bank $banks_south_east {
  place_bank $bank [expr {$core_urx - $bank_width}] $core_lly
}
set north_macros_urx [expr {$core_llx + [llength $banks_north] * ($bank_width + $macro_back_gap) \
  - $macro_back_gap}]
if {$north_macros_urx > $keepout_llx} {
  error "Floorplan: north macros reach into the keep-out"
}
set south_macros_ury [expr {$core_lly + $macro_height}]

# Stop on a macro outside the core, in the keep-out, on another macro or left movable
check_macros $keepout_llx $keepout_lly

# Cut the rows around the macros
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Remove the rows from the keep-out
set keepout_llx_dbu [expr {round($keepout_llx * $dbu)}]
set keepout_lly_dbu [expr {round($keepout_lly * $dbu)}]
set row_end_dbu [expr {$keepout_llx_dbu - round($keepout_row_gap * $dbu)}]
# The row under the keep-out goes too: its top rail on the boundary would get
# no via to the straps through the blocked layers.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_lly_dbu || [$box xMax] <= $row_end_dbu} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([$box xMax] > $row_end_dbu ? $row_end_dbu : [$box xMax]) - [$box xMin]}]
  set sites [expr {$sites / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites [$row_site getWidth]
  }
}

# Block placement and low routing in the keep-out
set die_urx_dbu [expr {round($die_width * $dbu)}]
set die_ury_dbu [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $keepout_llx_dbu $keepout_lly_dbu $die_urx_dbu $die_ury_dbu
set tech [ord::get_db_tech]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_llx_dbu $keepout_lly_dbu $die_urx_dbu $die_ury_dbu
}

# Sort the ports by edge
set south_pins {}
set north_pins {}
array set core_pins {}
array set bus_width {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> base
  incr bus_width($base)
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index
  if {[regexp {^(snp_|cpl_|clk_core$|rst_core_n$)} $base]} {
    lappend south_pins $name
  } elseif {[regexp {^(ring_|clk_ring$|rst_ring_n$|test_mode$|mbist_mode$|scan_)} $base]} {
    lappend north_pins $name
  } elseif {[regexp {^(fill_|inv_|ack_|core_active$)} $base]} {
    if {$index eq ""} {
      error "Floorplan: per-core port $name is not a bus"
    }
    set core [expr {$index / ($bus_width($base) / 8)}]
    lappend core_pins($core) $name
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    error "Floorplan: port $name has no edge"
  }
}

# Keep the ports of each core together, cores 0 to 3 from the north-west down
# the west edge and 4 to 7 down the east edge below the keep-out.
set east_top [expr {$keepout_lly - $pin_corner_clearance}]
if {$core_pin_span eq "band"} {
  set west_top [expr {$north_y - $pin_corner_clearance}]
  set west_bottom [expr {$south_macros_ury + $pin_corner_clearance}]
} else {
  set west_top $east_top
  set west_bottom [expr {$core_lly + $pin_corner_clearance}]
}
set east_bottom $west_bottom
foreach core {0 1 2 3 4 5 6 7} {
  if {$core < 4} {
    set edge left
    set top $west_top
    set span [expr {($west_top - $west_bottom) / 4}]
  } else {
    set edge right
    set top $east_top
    set span [expr {($east_top - $east_bottom) / 4}]
  }
  set slot [expr {$core % 4}]
  set high [expr {$top - $slot * $span}]
  set low [expr {$high - $span}]
  set_io_pin_constraint -pin_names $core_pins($core) \
    -region [format "%s:%.3f-%.3f" $edge $low $high]
}
set south_left [expr {$core_llx + [llength $banks_south_west] * $bank_width + $pin_corner_clearance}]
set south_right [expr {$core_urx - [llength $banks_south_east] * $bank_width - $pin_corner_clearance}]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" $south_left $south_right]
set north_left [expr {$north_macros_urx + $pin_corner_clearance}]
set north_right [expr {$keepout_llx - $pin_corner_clearance}]
set_io_pin_constraint -pin_names $north_pins \
  -region [format "top:%.3f-%.3f" $north_left $north_right]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_clearance
puts [format "Floorplan: pins south %d, north %d, west %d, east %d" \
  [llength $south_pins] [llength $north_pins] \
  [expr {[llength $core_pins(0)] + [llength $core_pins(1)] + [llength $core_pins(2)] + [llength $core_pins(3)]}] \
  [expr {[llength $core_pins(4)] + [llength $core_pins(5)] + [llength $core_pins(6)] + [llength $core_pins(7)]}]]

# Insert taps with the stock step
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Tap every row segment shorter than the stock step's reach
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    lappend tap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set short_rows 0
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] >= $short_row_width} {
    continue
  }
  incr short_rows
  set tapped 0
  foreach tap $tap_boxes {
    lassign $tap x1 y1 x2 y2
    if {$y1 >= [$box yMin] && $y2 <= [$box yMax] && $x1 >= [$box xMin] && $x2 <= [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {$tapped} {
    continue
  }
  set site_count [$row getSiteCount]
  set row_site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ($site_count / 2) * $row_site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added_taps
}
puts "Floorplan: $short_rows row segments under $short_row_width um, $added_taps taps added to them"

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# Report the utilization
set usable_area [expr {$core_width * $core_height - ($core_urx - $keepout_llx) * ($core_ury - $keepout_lly)}]
puts [format "Floorplan: utilization %.2f%% of the core less the keep-out (%.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $usable_area}] $usable_area]

# Keep the synthesized area in the database for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

write_db $layout_dir/1_floorplan.odb
