# Clock arrival of the ECO's new flops

source [file join [file dirname [info script]] settings.tcl]

# Time the final layout in the functional mode alone, so that the ring
# registers see only the ring clock
read_corner_libraries
read_db $layout_dir/tsf_final.odb
set_mode func
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $layout_dir/3_timing.spef

# Compare the new flops with the port registers of their clock
set new_flops {}
set file [open $layout_dir/eco_changes.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "added" && [string match SDFH* [lindex $line 2]]} {
    dict set new_flops [lindex $line 1] 1
  }
}
close $file
if {[dict size $new_flops] == 0} {
  error "ECO: no new flop listed in $layout_dir/eco_changes.txt"
}
report_insertion [ord::get_db_block] $new_flops $report_dir/eco_insertion.rpt
