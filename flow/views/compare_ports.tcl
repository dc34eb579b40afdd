# Port slack of the timing model against flat timing

set views_dir [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "build/views"}]
set check_dir [expr {[info exists env(VIEWS_CHECK_DIR)] ? $env(VIEWS_CHECK_DIR) : "$views_dir/check"}]
set mode [expr {[info exists env(VIEWS_MODE)] ? $env(VIEWS_MODE) : "func"}]
set corner [expr {[info exists env(VIEWS_CORNER)] ? $env(VIEWS_CORNER) : "SS"}]
set tag [expr {$mode eq "func" && $corner eq "SS" ? "" : "_${mode}_$corner"}]
set label [expr {$tag eq "" ? $corner : "$mode $corner"}]
set prefix [expr {$tag eq "" ? "" : "$mode $corner, "}]
set tolerance 10.0
set rows 12

proc read_slacks {file} {
  set handle [open $file]
  set slacks {}
  foreach line [split [read -nonewline $handle] \n] {
    lassign $line port setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $handle
  return $slacks
}
proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set flat [read_slacks $check_dir/ports${tag}_flat.txt]
set model [read_slacks $check_dir/ports${tag}_model.txt]

# Find the ports whose bound ignores the clock latency, which a model arc
# from the clock pin cannot show
set handle [open $views_dir/tsf_$mode.sdc]
set unlatched {}
foreach line [split [read $handle] \n] {
  if {[regexp {^set_max_delay .*-ignore_clock_latency -from \[get_ports (\S+)\]} $line -> pattern]} {
    lappend unlatched $pattern
  }
}
close $handle

# Compare every port but the clocks, whose slack is that of the inner paths
set faults {}
set compared {}
set unlatched_ports {}
dict for {port slacks} $flat {
  if {$port in {clk_core clk_ring}} {
    continue
  }
  if {![dict exists $model $port]} {
    lappend faults "$port is missing from the model"
    continue
  }
  lassign $slacks flat_setup flat_hold
  lassign [dict get $model $port] model_setup model_hold
  foreach flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] side {setup hold} {
    if {[timed $flat_value] != [timed $model_value]} {
      lappend faults "$port $side is timed on one side only ($flat_value, $model_value)"
    }
  }
  if {![timed $flat_setup] || ![timed $model_setup]} {
    continue
  }
  set setup_difference [expr {$model_setup - $flat_setup}]
  set hold_difference [expr {[timed $flat_hold] && [timed $model_hold] ? $model_hold - $flat_hold : 0}]
  set bound 0
  foreach pattern $unlatched {
    if {[string match $pattern $port]} {
      set bound 1
    }
  }
  if {$bound} {
    lappend unlatched_ports [format "%s %+.1f" $port $setup_difference]
    continue
  }
  lappend compared [list $port $flat_setup $model_setup $setup_difference $flat_hold $model_hold $hold_difference]
  if {abs($setup_difference) > $tolerance || abs($hold_difference) > $tolerance} {
    lappend faults [format "%s differs by %+.1f ps in setup and %+.1f ps in hold" $port $setup_difference $hold_difference]
  }
}
if {[llength $compared] == 0} {
  lappend faults "no port was compared"
}

# Print the ports with the least setup slack
puts [format "%-18s %10s %10s %8s %10s %10s %8s" port "setup flat" model diff "hold flat" model diff]
foreach row [lrange [lsort -real -index 1 $compared] 0 [expr {$rows - 1}]] {
  lassign $row port flat_setup model_setup setup_difference flat_hold model_hold hold_difference
  puts [format "%-18s %10.1f %10.1f %+8.1f %10s %10s %+8.1f" $port $flat_setup $model_setup $setup_difference \
    [expr {[timed $flat_hold] ? [format %.1f $flat_hold] : "-"}] \
    [expr {[timed $model_hold] ? [format %.1f $model_hold] : "-"}] $hold_difference]
}
set setup_differences [lmap row $compared {lindex $row 3}]
set hold_differences [lmap row $compared {lindex $row 6}]
puts [format "Ports: %s%d compared, setup differs by %+.1f to %+.1f ps, hold by %+.1f to %+.1f ps (limit %.0f)" \
  $prefix [llength $compared] [tcl::mathfunc::min {*}$setup_differences] [tcl::mathfunc::max {*}$setup_differences] \
  [tcl::mathfunc::min {*}$hold_differences] [tcl::mathfunc::max {*}$hold_differences] $tolerance]
if {[llength $unlatched_ports]} {
  puts "Ports: ${prefix}bound without clock latency, model setup against flat: [join $unlatched_ports {, }]"
}
if {[llength $faults]} {
  puts "FAIL ports: [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  exit 1
}
puts "PASS ports: the $label model agrees with flat timing within $tolerance ps"
