# Clock arrival behind the port budgets of one mode and corner

source [file join [file dirname [info script]] .. settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set database [setting_from_env VIEWS_DATABASE $layout_dir/tsf_final.odb]
set mode [setting_from_env VIEWS_MODE func]
set corner [setting_from_env VIEWS_CORNER SS]
set work_dir $views_dir/work

# Read the layout at the corner with the sign-off constraints of the mode
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $database
read_spef $views_dir/tsf.spef
set ::clock_tree_built 1
read_constraints $root_dir/constraints/tsf_$mode.sdc

# Take the early and late arrival at the register that the budgets count from
set out [open $work_dir/arrival_${mode}_$corner.tcl w]
foreach clock {clk_core clk_ring} {
  set words [at_mean_arrival $clock]
  set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  if {[lsearch $words -reference_pin] < 0} {
    puts "Arrival: $mode $corner $clock reaches no register"
    continue
  }
  set name [get_full_name $reference]
  tee -quiet -variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "Arrival: no rising arrival of $clock at $name:\n$text"
  }
  puts $out [list set arrival($clock,reference) $name]
  puts $out [list set arrival($clock,early) $early]
  puts $out [list set arrival($clock,late) $late]
  puts "Arrival: $mode $corner $clock at $name early $early late $late ps"
}
close $out
