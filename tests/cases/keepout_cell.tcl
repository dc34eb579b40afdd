# Cell in the keep-out

source flow/settings.tcl
read_db $layout_dir/5_place.odb
set block [ord::get_db_block]

# Move one logic cell into the middle of the north-east keep-out
set die [$block getDieArea]
set x [expr {[$die xMax] - round([$die dx] * $keepout_width_fraction / 2)}]
set y [expr {[$die yMax] - round([$die dy] * $keepout_height_fraction / 2)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    $inst setLocation $x $y
    puts "moved [$inst getName] into the keep-out"
    break
  }
}

source flow/check_floorplan.tcl
