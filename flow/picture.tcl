# Layout picture

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_dir/tsf_placed.def

# Leave the supply grid out of the picture, in this session only
set block [ord::get_db_block]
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
  }
}

# Draw the cells, macros, pins and keep-out
file mkdir $root_dir/doc/images
save_image -width 600 $root_dir/doc/images/tsf_placed.png
