# Mode constraints read back on the netlist

source [file join [file dirname [info script]] .. settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set sdc [setting_from_env VIEWS_SDC $views_dir/tsf_func.sdc]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $views_dir/tsf.v
link_design tsf
read_spef $views_dir/tsf.spef

# Stop on anything the file would need from outside it
set handle [open $sdc]
set text [read $handle]
close $handle
set commands [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
set outside [regexp -all -inline -line {^\s*(source|set |if |proc ).*|.*\$.*|.*\[(expr|at_mean_arrival|mean_clock_arrival)\M.*} $commands]
if {[llength $outside] > 0} {
  puts "FAIL sdc_alone: [file tail $sdc] needs more than itself: [lindex $outside 0]"
  exit 1
}
puts "PASS sdc_alone: [file tail $sdc] sources nothing and sets no variable"

# Read it, and stop on any warning or error
if {[catch {read_constraints $sdc} message]} {
  puts "FAIL sdc_read: [string map {\n " "} $message]"
  exit 1
}
puts "PASS sdc_read: [file tail $sdc] reads without a warning"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
