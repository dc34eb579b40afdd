# Functional ECO: detailed routing of the new and changed nets

source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db $layout_dir/1_patch.odb
set_mode func
read_constraints $sdc_file
source $rc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
add_timing_mode mbist
add_timing_mode shift
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the nets that have guides and no wires, keeping every other wire
global_connect
check_supply_pins
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit
set antennas [check_antennas -report_file $report_dir/eco_route_antennas.rpt]
puts "Antennas: $antennas nets fail after the ECO route"
write_db $layout_dir/2_route.odb

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/2_route.spef
read_spef $layout_dir/2_route.spef
report_scene_slacks eco_route
report_checks -path_delay max -through [get_cells -quiet ${eco_cell_prefix}*] -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_route_paths.rpt
report_checks -path_delay min -through [get_cells -quiet ${eco_cell_prefix}*] -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_route_hold_paths.rpt

report_design_area
