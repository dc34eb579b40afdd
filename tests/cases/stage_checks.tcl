# Stage checks on faulty inputs

source flow/settings.tcl
read_libraries
read_db $layout_dir/5_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {[$die xMax] / $dbu - [keepout_width [expr {[$die dx] / double($dbu)}]]}]
set keepout_y [expr {[$die yMax] / $dbu - [keepout_height [expr {[$die dy] / double($dbu)}]]}]
set failures 0

# Run a check that must pass, then one that must stop with its message
proc expect_pass {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "FAIL $name: stopped on the good layout: $message"
    incr ::failures
  } else {
    puts "PASS $name: passes on the good layout"
  }
}
proc expect_stop {name pattern script} {
  if {![catch {uplevel #0 $script} message]} {
    puts "FAIL $name: did not stop on the fault"
    incr ::failures
  } elseif {![string match $pattern $message]} {
    puts "FAIL $name: stopped with another message: $message"
    incr ::failures
  } else {
    puts "PASS $name: stopped with: [lindex [split $message \n] 0]"
  }
}

# Check the good layout first
expect_pass constraints {read_constraints $sdc_file}
expect_pass macros {check_macros $keepout_x $keepout_y}
expect_pass supply {check_supply_pins}

# Give the routing gate an edge under a strap, one away from the straps,
# edges short of real tracks and messages without a count
set free_tracks {[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.}
expect_pass congestion {check_route_congestion tests/cases/congestion_under_strap.rpt $free_tracks}
expect_stop congestion_off_strap "Routing: 1 edges over the reserve away from the strap groups*" \
  {check_route_congestion tests/cases/congestion_off_strap.rpt $free_tracks}
expect_stop congestion_short "Routing:*2 short of real tracks*" \
  {check_route_congestion tests/cases/congestion_under_strap.rpt \
    {[INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 2 edges short of tracks.}}
expect_stop congestion_unread "Routing: no count of edges short of tracks*" \
  {check_route_congestion tests/cases/congestion_under_strap.rpt {}}

# Read an exception on a port that does not exist
expect_stop constraints_unmatched "Constraints:*snp_parity*" \
  {read_constraints [file normalize tests/cases/unmatched_port.sdc]}

# Move a macro onto its neighbour across the channel
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set moved [lindex $macros 0]
set target [[lindex $macros 1] getLocation]
$moved setPlacementStatus PLACED
$moved setLocation {*}$target
$moved setPlacementStatus FIRM
puts "moved [$moved getName] onto [[lindex $macros 1] getName]"
expect_stop macros_overlap "Macros:*overlaps*" {check_macros $keepout_x $keepout_y}

# Take one cell's VDD pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
expect_stop supply_open "Supply:*unconnected*" {check_supply_pins}

if {$failures > 0} {
  puts "Stage checks: $failures cases wrong"
  exit 1
}
puts "Stage checks: every fault stopped its check"
exit 0
