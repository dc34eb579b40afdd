# Clock tree and timing repair

source [file join [file dirname [info script]] settings.tcl]

# Read the placed design with the slow and fast views
read_corner_libraries
read_db $layout_dir/5_place.odb
set_mode func
read_constraints $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer every data port, so that the ports meet one known cell each
buffer_ports -inputs -outputs
detailed_placement

# Keep every port on its buffer. Timing repair may resize the buffer but may
# neither remove it nor put cells on the wire between the pin and it, so that
# the chip and the timing model see the pin of one buffer next to the pin.
set port_buffers 0
set port_nets 0
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    incr port_buffers
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
if {$port_nets != $port_buffers} {
  error "Ports: $port_nets port nets end on one of the $port_buffers port buffers"
}
puts "Ports: the nets of $port_nets ports to their buffers kept from timing repair"

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's average of the lower layers, which is two and a half times as
# resistive.
set_wire_rc -clock -layer M5

# Take the macros off the clock before the tree is built. The tree builder
# would put them on a tree of their own, balanced apart from the registers
# that launch into and capture from them.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    if {[$iterm getNet] eq "NULL"} {
      error "Clock tree: [$inst getName] has no clock net"
    }
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_pins] macro clock pins taken off the clock"

# Build the trees of both clocks
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Find the leaf buffers of the core clock's register tree. A leaf behind a
# clock gate or the ring clock mux is left out, because the macro clock must
# never stop.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set leaf_buffers {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $leaf_buffers [[$driver getInst] getName]]
      || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [behind_gate $net]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  dict set leaf_buffers [[$driver getInst] getName] [list [$driver getInst] $x $y]
}
if {[dict size $leaf_buffers] == 0} {
  error "Clock tree: no ungated leaf buffer of clk_core found"
}

# Give each macro a buffer of its own beside the nearest leaf buffer, fed
# from the same net. A macro clock pin loads as much as 50 register clock
# pins, which would slow a shared leaf by tens of picoseconds.
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  dict for {name entry} $leaf_buffers {
    lassign $entry leaf x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s fed from %s beside %s, %.1f um away" \
    [[$iterm getInst] getName] [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement
global_connect

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
check_port_budgets func [dict get $budget_ports func]

# Time the test modes too, so that hold repair covers the chain hops and
# the BIST paths into the macros
add_timing_mode mbist
add_timing_mode shift
set_mode func

# Report the tree
estimate_parasitics -placement
report_cts -out_file $report_dir/6_cts_tree.rpt
report_clock_latency -digits 1 > $report_dir/6_cts_latency.rpt
report_clock_skew -digits 1 > $report_dir/6_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/6_cts_skew.rpt
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
puts "Clock tree: $clock_cells clock buffers"
report_scene_slacks 6_cts_tree

# Repair slew and load, then setup and hold in every scene
repair_design_untied
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins

# Report timing after repair
estimate_parasitics -placement
report_scene_slacks 6_cts
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_cts_hold_paths.rpt
report_design_area

write_db $layout_dir/6_cts.odb
