# Abstract and timing models read back

source [file join [file dirname [info script]] .. settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set layout_def [setting_from_env VIEWS_DEF $layout_dir/tsf_final.def]
set failures 0
proc result {name passed figure} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the abstract beside the cells, then the layout it stands for
foreach lef $lef_files {
  read_lef $lef
}
read_lef $views_dir/tsf.lef
read_def $layout_def
set block [ord::get_db_block]
set master [[ord::get_db] findMaster tsf]
result lef_read [expr {$master ne "NULL" && [$master isBlock]}] "tsf.lef gives the block tsf"
if {$master eq "NULL"} {
  puts "Abstract check: $failures checks failed"
  exit 1
}

# Outline
set die [$block getDieArea]
result lef_size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  [format "%.3f x %.3f um against a die of %.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] \
    [expr {[$master getHeight] / 1000.0}] [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]

# Signal pins: same name, layer and shape as the layout's ports
set pin_faults {}
set layers_used {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set bterm [$block findBTerm [$mterm getName]]
  if {$bterm eq "NULL"} {
    lappend pin_faults "[$mterm getName] is no port of the layout"
    continue
  }
  set lef_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_boxes [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  set def_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend def_boxes [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  if {[lsort $lef_boxes] ne [lsort $def_boxes]} {
    lappend pin_faults "[$mterm getName] has $lef_boxes against $def_boxes"
  }
  foreach box $lef_boxes {
    dict incr layers_used [lindex $box 0]
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
result lef_signal_pins [expr {[llength $pin_faults] == 0 && $signal_pins == $ports}] \
  "$signal_pins pins against $ports ports, layers [join [lmap {layer count} $layers_used {format "%s %d" $layer $count}] {, }] [lrange $pin_faults 0 2]"

# Supply pins: straps on M9 across the whole height
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  set straps {}
  set other_layers 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          incr other_layers
        } elseif {[$box yMin] == 0 && [$box yMax] == [$die dy]} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        }
      }
    }
  }
  result lef_supply_$net [expr {[llength $straps] > 0 && $other_layers == 0}] \
    "[llength $straps] M9 straps from the south to the north edge, $other_layers boxes on other layers"
}

# Obstructions: the keep-out is clear below M6 and the block's layers are covered elsewhere
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [box_list $box]
  }
}
set blocked {}
set in_keepout {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  dict incr blocked [$layer getName]
  if {[llength $keepout] && [overlaps [box_list $box] $keepout]} {
    dict incr in_keepout [$layer getName]
  }
}
set low_intrusions 0
foreach layer {M1 M2 M3 M4 M5} {
  if {[dict exists $in_keepout $layer]} {
    incr low_intrusions [dict get $in_keepout $layer]
  }
}
result lef_keepout [expr {[llength $keepout] == 4 && $low_intrusions == 0}] \
  [format "(%.3f, %.3f) to the corner, %d obstructions below M6 inside, above it %s" \
    [expr {[lindex $keepout 0] / 1000.0}] [expr {[lindex $keepout 1] / 1000.0}] $low_intrusions \
    [join [lmap {layer count} $in_keepout {format "%s %d" $layer $count}] {, }]]
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8} {expr {[dict exists $blocked $layer] ? [continue] : $layer}}]
result lef_obstructions [expr {[llength $missing] == 0}] \
  "[join [lmap {layer count} $blocked {format "%s %d" $layer $count}] {, }], none on [join $missing {, }]"

# Timing models: each reads, and clock to output falls from SS to FF
set means {}
foreach model {SS TT FF shift_SS shift_FF} {
  set file $views_dir/tsf_$model.lib
  set loaded [expr {[file exists $file] && ![catch {read_liberty $file} message]}]
  set pins 0
  set arcs {}
  if {$loaded} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pins [regexp -all {\n\s*pin\("} $text]
    foreach {match value} [regexp -all -inline {timing_type : rising_edge;[^\}]*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text] {
      lappend arcs $value
    }
    set loaded [expr {[llength [get_lib_cells tsf_$model/tsf]] == 1}]
  }
  set mean [expr {[llength $arcs] ? [tcl::mathop::+ {*}$arcs] / [llength $arcs] : 0}]
  lappend means $mean
  result liberty_$model [expr {$loaded && $pins == $ports && [llength $arcs] > 0}] \
    [format "cell tsf, %d pins, %d clock-to-output arcs, mean %.1f ps" $pins [llength $arcs] $mean]
}
lassign $means slow typical fast shift_slow shift_fast
result liberty_corners [expr {$slow > $typical && $typical > $fast && $fast > 0}] \
  [format "mean clock to output %.1f, %.1f and %.1f ps at SS, TT and FF" $slow $typical $fast]
result liberty_shift_corners [expr {$shift_slow > $shift_fast && $shift_fast > 0}] \
  [format "mean clock to output in shift %.1f and %.1f ps at SS and FF" $shift_slow $shift_fast]

if {$failures > 0} {
  puts "Abstract check: $failures checks failed"
  exit 1
}
puts "Abstract check: all checks passed"
exit 0
