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

# Draw the cells as a density map on a 2 um grid, because a single cell is
# far below one pixel at this width, then the macros, pins and keep-out
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild
file mkdir $root_dir/doc/images
save_image -width 600 -display_option {{Heat Maps/Placement Density} true} \
  [setting_from_env LAYOUT_PICTURE $root_dir/doc/images/tsf_placed.png]
