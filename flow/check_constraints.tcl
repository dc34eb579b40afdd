# Constraint check by mode

source [file join [file dirname [info script]] settings.tcl]

# Read the placed design and the constraints of one mode
set mode [setting_from_env CHECK_MODE func]
set modes [setting_from_env CHECK_MODES {func shift mbist}]
read_libraries
read_db [setting_from_env CHECK_DATABASE $layout_dir/5_place.odb]
read_constraints $root_dir/constraints/tsf_$mode.sdc

# List the endpoints that this mode leaves untimed
tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints}
set untimed {}
set counted 0
foreach line [split $report \n] {
  if {[string match "  *" $line]} {
    lappend untimed [string trim $line]
  } elseif {![regexp {There are (\d+) unconstrained endpoints} $line -> counted]
            && [string trim $line] ne ""} {
    puts "Constraints: FAIL, unexpected line from the endpoint check: $line"
    exit 1
  }
}
if {[llength $untimed] != $counted} {
  puts "Constraints: FAIL, the endpoint check counts $counted but lists [llength $untimed]"
  exit 1
}
set list_file $report_dir/untimed_$mode.txt
set file [open $list_file w]
puts $file [join $untimed \n]
close $file
puts "Constraints: mode $mode leaves [llength $untimed] endpoints untimed"

# After the last mode, fail on an endpoint that no mode times. The func mode
# leaves the scan inputs and the test-clocked collar bypass to the other modes.
if {$mode ne [lindex $modes end]} {
  exit 0
}
set common $untimed
foreach other [lrange $modes 0 end-1] {
  set other_file $report_dir/untimed_$other.txt
  if {![file exists $other_file] || [file mtime $other_file] < [file mtime [setting_from_env CHECK_DATABASE $layout_dir/5_place.odb]]} {
    puts "Constraints: FAIL, no current endpoint list of mode $other"
    exit 1
  }
  set file [open $other_file]
  set other_untimed [split [string trim [read $file]] \n]
  close $file
  set common [lmap pin $common {expr {$pin in $other_untimed ? $pin : [continue]}}]
}
if {[llength $common] > 0} {
  puts "Constraints: FAIL, [llength $common] endpoints untimed in every mode: [lrange $common 0 9]"
  exit 1
}
puts "Constraints: every endpoint is timed in at least one of the modes $modes"
exit 0
