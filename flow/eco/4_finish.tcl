# Functional ECO: filler and final views

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/3_timing.odb
set block [ord::get_db_block]

# Release the hold on change that the patch stage put on the start layout
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Fill every row around the taps and cells
filler_placement $filler_cells
global_connect
check_placement
check_supply_pins
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    incr fillers
  }
}
puts "Finish: $fillers filler cells"

# Check the chains that the patch stage wrote against the final netlist
check_scan_chains $layout_dir/scan_chains.txt

# Write the final database and views
write_db $layout_dir/tsf_final.odb
write_def $layout_dir/tsf_final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $layout_dir/tsf_final.v
