# Global placement

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/3_scan.odb
read_constraints $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells for timing, wire length and routing demand. Without the
# routing estimate the placer packs the channel mouths between macros and the
# logic beside the M9 strap groups, where global routing then ran over the
# reserve on the horizontal layers.
set routability {}
if {$place_routability_target ne ""} {
  set routability [list -routability_target_rc_metric $place_routability_target]
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
  {*}$routability

write_db $layout_dir/4_gpl.odb
