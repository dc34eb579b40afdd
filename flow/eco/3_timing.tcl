# Functional ECO: timing repair on the routed database

source [file join [file dirname [info script]] settings.tcl]

# Read the routed design with every mode at both corners
read_corner_libraries
read_db $layout_dir/2_route.odb
set_mode func
read_constraints $sdc_file
source $rc_file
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Time every scene on the extracted wires of the route
read_spef $layout_dir/2_route.spef
set worst_setup [report_scene_slacks eco_timing_before]
set worst_hold ""
foreach line [split [read [open $report_dir/eco_timing_before_slacks.rpt]] \n] {
  if {[regexp {hold (-?[0-9.]+)} $line -> hold] && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
if {$worst_setup eq "" || $worst_hold eq ""} {
  error "ECO: no slack read from the routed database"
}

# Repair only a routed database that misses a target, so that a clean route
# passes through unchanged. The start cells and nets keep the hold on change
# that the patch stage gave them, so only the new and changed nets are repaired.
if {$worst_setup >= $eco_setup_target && $worst_hold >= $eco_hold_target} {
  puts "ECO: setup $worst_setup ps and hold $worst_hold ps meet the targets, nothing to repair"
  write_db $layout_dir/3_timing.odb
  file copy -force $layout_dir/2_route.spef $layout_dir/3_timing.spef
  file mtime $layout_dir/3_timing.spef [clock seconds]
  exit 0
}
puts "ECO: setup $worst_setup ps, hold $worst_hold ps, repairing"

# Note each cell's master, so that new and resized cells can be told apart
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells around the others, which are held in place
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells new or resized"
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net of a changed cell, so that they are routed anew
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ECO: wires of $rerouted nets taken off"
check_placement
global_route -end_incremental
global_connect
check_supply_pins
detailed_route -output_drc $report_dir/eco_timing_drc.rpt -droute_time_limit $route_time_limit
set antennas [check_antennas -report_file $report_dir/eco_timing_antennas.rpt]
puts "Antennas: $antennas nets fail after the ECO route"
write_db $layout_dir/3_timing.odb

# Report timing on the wires extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/3_timing.spef
read_spef $layout_dir/3_timing.spef
report_scene_slacks eco_timing
report_design_area
