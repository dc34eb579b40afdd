# Filler and final views

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/9_eco.odb
set block [ord::get_db_block]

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

# Check the scan chains of the stitch stage against the final netlist
check_scan_chains $layout_dir/scan_chains.txt

# Write the final database and views
write_db $layout_dir/tsf_final.odb
write_def $layout_dir/tsf_final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $layout_dir/tsf_final.v
