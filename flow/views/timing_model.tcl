# Timing model of one mode and corner

source [file join [file dirname [info script]] .. settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set database [setting_from_env VIEWS_DATABASE $layout_dir/tsf_final.odb]
set mode [setting_from_env VIEWS_MODE func]
set corner [setting_from_env VIEWS_CORNER SS]
set work_dir $views_dir/work
set model [expr {$mode eq "func" ? "tsf_$corner" : "tsf_${mode}_$corner"}]

# Read the layout at this corner alone. With several corners loaded, the
# fast model takes the slow clock-to-output.
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
set cornered [lsearch -all -inline -regexp [lmap lib [get_libs *] {get_name $lib}] {_(SS|TT|FF)_}]
set strays [lsearch -all -inline -not $cornered *_${corner}_*]
if {[llength $strays] || [llength $cornered] == 0} {
  error "Views: cell libraries at $corner alone expected, [llength $cornered] read, [llength $strays] of another corner: [join $strays {, }]"
}
read_db $database
read_spef $views_dir/tsf.spef

# Read the mode's constraints without the port drivers, which the model would
# count into every arc through the clock port's driver
set file [open $views_dir/tsf_$mode.sdc]
set lines [split [read $file] \n]
close $file
set file [open $work_dir/tsf_${mode}_model.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $file
read_constraints $work_dir/tsf_${mode}_model.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $model -cell_name tsf $views_dir/$model.lib
puts "Views: timing model $model.lib from [llength $cornered] cell libraries, all at $corner"
