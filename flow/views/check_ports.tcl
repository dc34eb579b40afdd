# Port slack of one mode and corner, flat or through the timing model

source [file join [file dirname [info script]] .. settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set check_dir [setting_from_env VIEWS_CHECK_DIR $views_dir/check]
set side [setting_from_env VIEWS_SIDE flat]
set mode [setting_from_env VIEWS_MODE func]
set corner [setting_from_env VIEWS_CORNER SS]
set model_name [expr {$mode eq "func" ? "tsf_$corner" : "tsf_${mode}_$corner"}]
set model_file [setting_from_env VIEWS_MODEL $views_dir/$model_name.lib]
set tag [expr {$mode eq "func" && $corner eq "SS" ? "" : "_${mode}_$corner"}]
set label [expr {$tag eq "" ? $side : "$mode $corner $side"}]
file mkdir $check_dir

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# Stop on a cell library of another corner, which would give its own delays
# to some of the cells
set cornered [lsearch -all -inline -regexp [lmap lib [get_libs *] {get_name $lib}] {_(SS|TT|FF)_}]
set strays [lsearch -all -inline -not $cornered *_${corner}_*]
if {[llength $strays] || [llength $cornered] == 0} {
  error "Ports: cell libraries at $corner alone expected, [llength $cornered] read, [llength $strays] of another corner: [join $strays {, }]"
}

# Read the module header of the netlist view
set file [open $views_dir/tsf.v]
set header {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
    lappend header [list $direction $range $name]
  } elseif {[llength $header] > 0 && ![regexp {^\s*$} $line]} {
    break
  }
}
close $file

set file [open $views_dir/tsf_$mode.sdc]
set constraints [split [read $file] \n]
close $file

if {$side eq "flat"} {
  # Time the netlist view with its parasitics and constraints
  read_verilog $views_dir/tsf.v
  link_design tsf
  read_spef $views_dir/tsf.spef
  read_constraints $views_dir/tsf_$mode.sdc
} else {
  # Time the model in a wrapper with the same ports. The model's arcs carry
  # no derate, so the block's own derates stay on, and only the macros' line
  # is left out, which names cells that the model hides.
  read_lef $views_dir/tsf.lef
  read_liberty $model_file
  set wrapper [open $check_dir/tsf_wrapper.v w]
  puts $wrapper "module tsf_wrapper ([join [lmap port $header {lindex $port 2}] {, }]);"
  foreach port $header {
    lassign $port direction range name
    puts $wrapper "  $direction $range $name;"
  }
  puts $wrapper "  tsf u_tsf ([join [lmap port $header {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $check_dir/tsf_wrapper.v
  link_design tsf_wrapper
  set file [open $check_dir/tsf_${mode}_model.sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $constraints {^current_design |get_lib_cells}] \n]
  close $file
  read_constraints $check_dir/tsf_${mode}_model.sdc
}

# Write the setup and hold slack of every port
set out [open $check_dir/ports${tag}_$side.txt w]
set timed 0
foreach port [get_ports *] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {[string is double -strict $setup] && abs($setup) < 1e6} {
    incr timed
  }
  puts $out [list [get_full_name $port] $setup $hold]
}
close $out
puts "Ports: $label, $timed of [llength [get_ports *]] ports timed for setup, [llength $cornered] cell libraries all at $corner"
