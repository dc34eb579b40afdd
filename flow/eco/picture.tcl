# Picture of the region that the functional ECO changed

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/tsf_final.def
set block [ord::get_db_block]
set picture [setting_from_env ECO_PICTURE $root_dir/doc/images/tsf_error_log_eco.png]

# Read the added cells and the routed nets of the patch stage
set added {}
set routed {}
set file [open $layout_dir/eco_changes.txt]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    added { dict set added [lindex $line 1] 1 }
    net { dict set routed [lindex $line 1] 1 }
  }
}
close $file
if {[dict size $added] == 0} {
  error "ECO picture: no added cell listed in $layout_dir/eco_changes.txt"
}

# Keep only the added cells, the macros and the wires of the routed nets
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif {![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

# Frame the added cells
set x_min ""
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
set area [list [expr {double($x_min - $margin) / $dbu}] [expr {double($y_min - $margin) / $dbu}] \
  [expr {double($x_max + $margin) / $dbu}] [expr {double($y_max + $margin) / $dbu}]]
puts "ECO picture: [dict size $added] added cells in [join [lmap value $area {format %.1f $value}] { }] um"

gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Misc/Instances/*" visible true
file mkdir [file dirname $picture]
save_image -area $area -width 900 $picture
