# Scan stitching and detailed placement

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/4_gpl.odb
read_constraints $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]

# Count the chains from the scan_in ports of the netlist
set scan_chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr scan_chains
  }
}
if {$flop_count > $scan_chains * $scan_chain_limit} {
  error "Scan: $flop_count flops do not fit $scan_chains chains of $scan_chain_limit"
}

# Order the flops along a serpentine of horizontal bands, so that each
# chain takes a compact piece of the die
set die [$block getDieArea]
set bands [expr {max(1, int(sqrt($flop_count / 4.0)))}]
set band_height [expr {double([$die dy]) / $bands}]
set ordered {}
for {set band 0} {$band < $bands} {incr band} {
  set members {}
  foreach flop $flops {
    set y [lindex $flop 2]
    if {min($bands - 1, int(($y - [$die yMin]) / $band_height)) == $band} {
      lappend members $flop
    }
  }
  set members [lsort -integer -index 1 $members]
  if {$band % 2} {
    set members [lreverse $members]
  }
  lappend ordered {*}$members
}

# Cut the serpentine into chains whose lengths differ by at most one
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set members {}
  foreach flop [lrange $ordered $first $last] {
    lappend members [lindex $flop 0]
  }
  lappend chains $members
}

# End no chain on a synchronizer stage or a ring register: swap it with the
# last flop before it that is neither. A ring register ahead of scan_out would
# make the port a crossing from clk_ring in function.
proc is_synchronizer {inst} {
  foreach pattern $::chain_end_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {![is_synchronizer [lindex $members end]]} {
    continue
  }
  set position [expr {[llength $members] - 2}]
  while {$position >= 0 && [is_synchronizer [lindex $members $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "Scan: chain $chain holds synchronizers only"
  }
  set last [lindex $members end]
  lset members end [lindex $members $position]
  lset members $position $last
  lset chains $chain $members
  incr moved
}

# Find a scan port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  return $bterm
}
set buffer_master [$db findMaster $scan_enable_buffer]
set scan_en_bterm [port_net scan_en]
set scan_en_net [$scan_en_bterm getNet]
set file [open $layout_dir/scan_chains.txt w]
puts $file "# chain scan_in scan_out length; then the flops from scan_in to scan_out"
puts $file "# Every stage inverts (SDFH has QN only)."
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [port_net scan_in\[$chain\]]
  set scan_out [port_net scan_out\[$chain\]]

  # Stitch SI of each flop to the QN of the one before
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive scan_out through a buffer and drop its tie cell
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $scan_out connect $out_net
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    puts $file "  [string map {\\ {}} [$inst getName]]"
  }
  puts "Scan: chain $chain has [llength $members] flops, ends on [$last getName]"
}
close $file
puts "Scan: $flop_count flops in $scan_chains chains, $moved synchronizer ends moved"

# Drive every SE pin from scan_en through a tree of buffers, each leaf
# serving flops that lie next to each other on the serpentine
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set loads {}
foreach flop $ordered {
  lappend loads [[lindex $flop 0] findITerm SE]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
    set net [odb::dbNet_create $block scan_en_tree_${level}_$first]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$first]
    [$buffer findITerm Y] connect $net
    set insts {}
    foreach iterm $group {
      $iterm connect $net
      lappend insts [$iterm getInst]
    }
    lassign [centre_of $insts] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_en_net
}
puts "Scan: scan_en drives $flop_count SE pins through $buffers buffers in $level levels"

# Put the clock gates' test enables behind a buffer of their own. Left on the
# port, they met it with no buffer between whenever repair took the port's
# other loads behind new buffers, which sign-off fails.
set gate_pins {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  }
}
if {[llength $gate_pins] > 0} {
  set net [odb::dbNet_create $block scan_en_gates]
  set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_gates]
  [$buffer findITerm A] connect $scan_en_net
  [$buffer findITerm Y] connect $net
  set insts {}
  foreach iterm $gate_pins {
    $iterm connect $net
    lappend insts [$iterm getInst]
  }
  lassign [centre_of $insts] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "Scan: [llength $gate_pins] other scan_en loads put behind a buffer"
global_connect

# Legalize, then repair slew, load and setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
check_supply_pins

# Report timing at the slow corner with the constraints' derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/5_place_wns.rpt
report_tns -digits 1 >> $report_dir/5_place_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/5_place_paths.rpt
report_design_area > $report_dir/5_place_area.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Write the placed design
write_db $layout_dir/5_place.odb
write_def $layout_dir/tsf_placed.def
write_verilog -remove_cells [list $tap_cell] $layout_dir/tsf_placed.v
