# Global and detailed routing

source [file join [file dirname [info script]] settings.tcl]

# Read the clocked design with every mode at both corners
read_corner_libraries
read_db $layout_dir/6_cts.odb
set_mode func
read_constraints $sdc_file
source $rc_file

# Time the design once before the budgets are read against the tree. The
# first timing warns of arcs missing from the fast views, and those warnings
# would count as faults of the constraints.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
check_port_budgets func [dict get $budget_ports func]
add_timing_mode mbist
add_timing_mode shift
set_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route signals on M2 to M7 and clock trunks on M4 to M7. The keep-out
# already carries routing blockages on M1 to M5 from the floorplan.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route globally and report congestion
global_route -congestion_report_file $report_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slacks 7_groute_first

# Repair timing on the global routes and route the changes again
global_route -start_incremental
repair_design_untied
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
tee -variable route_messages {global_route -end_incremental}
global_connect
check_supply_pins
estimate_parasitics -global_routing
set worst_setup [report_scene_slacks 7_groute]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/7_groute_paths.rpt

# Stop before detailed routing on congestion away from the straps
check_route_congestion $report_dir/7_congestion.rpt $route_messages

# Stop before detailed routing if timing is far from met on the global routes
if {$worst_setup eq "" || $worst_setup < -$route_setup_limit} {
  error "Routing: worst setup slack $worst_setup ps on the global routes, detailed routing not started"
}

# Check antennas on the global routes
set antennas [check_antennas -report_file $report_dir/7_groute_antennas.rpt]
puts "Antennas: $antennas nets fail on the global routes"

write_db $layout_dir/7_groute.odb

# Route in detail
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_time_limit $route_time_limit
set antennas [check_antennas -report_file $report_dir/7_route_antennas.rpt]
puts "Antennas: $antennas nets fail after detailed routing"
write_db $layout_dir/7_route.odb

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/7_route.spef
read_spef $layout_dir/7_route.spef
report_scene_slacks 7_route
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/7_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/7_route_hold_paths.rpt
report_clock_skew -digits 1 > $report_dir/7_route_skew.rpt
report_design_area
