# Clock arrival and worst paths of the ECO's new logic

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

# Report the worst paths through the new gates and into the new flops, at
# the slow corner for setup and the fast one for hold, in the functional mode
set through [get_cells -quiet ${eco_cell_prefix}*]
report_checks -path_delay max -from [get_clocks clk_core] -through $through -to [get_clocks clk_core] -group_path_count 10 \
  -endpoint_path_count 1 -scenes slow -format end -digits 1 > $report_dir/eco_paths_setup.rpt
report_checks -path_delay min -from [get_clocks clk_core] -through $through -to [get_clocks clk_core] -group_path_count 10 \
  -endpoint_path_count 1 -scenes fast -format end -digits 1 > $report_dir/eco_paths_hold.rpt
report_checks -path_delay max -from [get_clocks clk_core] -through $through -to [get_clocks clk_core] -scenes slow \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/eco_path_setup_worst.rpt
foreach file {eco_paths_setup eco_paths_hold} {
  puts "ECO: [file tail $file]"
  puts [read [open $report_dir/$file.rpt]]
}
