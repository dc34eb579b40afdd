# Functional ECO: netlist patch, placement, clocks, scan and repair

source [file join [file dirname [info script]] settings.tcl]

# Read the routed start layout with every mode at both corners
read_corner_libraries
read_db $eco_start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Release the hold on change that an earlier ECO left on the start layout
set released 0
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    incr released
  }
}
puts "ECO: $released start nets and cells released from an earlier hold"
write_def $layout_dir/start.def
set_mode func
read_constraints $sdc_file
source $rc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
check_port_budgets func [dict get $budget_ports func]
add_timing_mode mbist
add_timing_mode shift
set_mode func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Note every start cell with its place and status
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
    {*}[$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "ECO: start layout has [dict size $start_cells] cells and [dict size $start_nets] nets"

global_route -start_incremental

# Read the patch
set new_nets {}
set new_cells {}
set new_flops {}
set reconnects {}
set reuse {}
set removals {}
proc eco_net {name} {
  lappend ::new_nets $name
}
proc eco_cell {name master pins} {
  lappend ::new_cells [list $name $master $pins]
}
proc eco_flop {name master pins source reference} {
  lappend ::new_flops [list $name $master $pins $source $reference]
}
proc eco_reconnect {inst pin net} {
  lappend ::reconnects [list $inst $pin $net]
}
proc eco_reuse {net equals} {
  dict set ::reuse [lindex $equals 0] $equals
}
proc eco_remove {inst} {
  lappend ::removals $inst
}
source $eco_patch_dir/patch.tcl
puts "ECO: patch of [llength $new_cells] cells, [llength $new_flops] flops, [llength $new_nets] nets,\
  [llength $reconnects] reconnections, [llength $removals] removals, [dict size $reuse] reused nets"

# Nets whose pins change are routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}
proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# Create the new nets
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Create the new cells, and the new flops as their scan twins
array set scan_twin $scan_flop_map
set created {}
foreach cell $new_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "ECO: cannot create $name of $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend created $inst
}
set flops {}
foreach flop $new_flops {
  lassign $flop name master_name pins source reference
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_.*)$} $master_name -> kind suffix] || ![info exists scan_twin($kind)]} {
    error "ECO: new flop $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster $scan_twin($kind)$suffix]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "ECO: cannot create $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend created $inst
  lappend flops [list $inst $source $reference]
}

# Move the pins of changed cells
foreach reconnect $reconnects {
  lassign $reconnect name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name to reconnect"
  }
  connect_pin $inst $pin $net
}

# Remove the dead cells, and nets left without pins
set removed {}
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}
set emptied 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "ECO: [llength $created] cells created, [llength $removed] removed, $emptied nets emptied"

# Place each new cell at the mean of the start cells and ports on its nets,
# then relax new cells toward the cells they share nets with
set created_names {}
foreach inst $created {
  dict set created_names [$inst getName] 1
}
proc anchors_of {inst} {
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $::created_names [$other_inst getName]]} {
        lappend neighbours $other_inst
      } else {
        lappend points [inst_centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list $points $neighbours]
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
array set position {}
array set anchor {}
foreach inst $created {
  lassign [anchors_of $inst] points neighbours
  set anchor($inst) [list $points $neighbours]
  if {[llength $points] > 0} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set position($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  } else {
    set position($inst) [list $centre_x $centre_y]
  }
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach inst $created {
    lassign $anchor($inst) points neighbours
    set x 0
    set y 0
    set count 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
      incr count
    }
    foreach neighbour $neighbours {
      incr x [lindex $position($neighbour) 0]
      incr y [lindex $position($neighbour) 1]
      incr count
    }
    if {$count > 0} {
      set position($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $created {
  lassign $position($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Take the copy of a reused net that is driven nearest to each new load
set rechosen 0
foreach inst $created {
  lassign $position($inst) x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $reuse [$net getName]]} {
      continue
    }
    set best $net
    set best_distance ""
    foreach name [dict get $reuse [$net getName]] {
      set candidate [find_net $name]
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [inst_centre [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm connect $best
      touch $best
      incr rechosen
    }
  }
}
puts "ECO: $rechosen new loads moved to a nearer copy of their reused net"

# Clock each new flop from the nearest leaf of its clock's tree. A leaf of
# clk_core is taken only if no gate or multiplexer lies above it, and a gated
# or ring flop takes a leaf below the gate or multiplexer that it has in the
# synthesized netlist.
set leaves_of {}
foreach flop $flops {
  lassign $flop inst source reference
  if {![dict exists $leaves_of $source]} {
    switch -- [lindex $source 0] {
      port {
        set bterm [$block findBTerm [lindex $source 1]]
        if {$bterm eq "NULL"} {
          error "ECO: no clock port [lindex $source 1]"
        }
        set root [$bterm getNet]
      }
      pin {
        set driver [$block findInst [lindex $source 1]]
        if {$driver eq "NULL"} {
          error "ECO: no clock source [lindex $source 1]"
        }
        set root [[$driver findITerm [lindex $source 2]] getNet]
      }
      default {
        error "ECO: clock source $source of [$inst getName] not understood"
      }
    }
    set leaves [clock_leaves $root]
    if {[llength $leaves] == 0} {
      error "ECO: no leaf found below the clock source $source"
    }
    dict set leaves_of $source $leaves
  }
  lassign [inst_centre $inst] x y
  set best ""
  foreach leaf [dict get $leaves_of $source] {
    lassign $leaf net lx ly
    if {[lsearch -exact $eco_held_leaves [$net getName]] >= 0} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts [format "ECO: %s clocked from %s, leaf %.1f um away" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Read the start chains
set chain_names {}
set chains {}
set file [open $eco_chain_file]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> chain scan_in scan_out length]} {
    lappend chain_names [list $chain $scan_in $scan_out]
    lappend chains {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset chains end [concat [lindex $chains end] [list $name]]
  }
}
close $file
set chain_count [llength $chains]
if {$chain_count == 0} {
  error "ECO: no chain in $eco_chain_file"
}

# Put each new flop into the nearest chain that has room, ahead of its
# nearest flop there, so that no chain changes its last flop. A chain takes a
# flop only while it stays under the length limit and within the balance.
proc escaped {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: chain flop $name is missing"
  }
  return $inst
}
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [lindex $chains $chain] {
    set inst [escaped $name]
    lappend members [list $chain $name {*}[inst_centre $inst]]
  }
}
foreach flop $flops {
  lassign $flop inst
  lassign [inst_centre $inst] x y
  set lengths [lmap chain $chains {llength $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  foreach member $members {
    lassign $member chain name mx my
    set length [lindex $lengths $chain]
    if {$length + 1 > $scan_chain_limit} {
      continue
    }
    set longest [tcl::mathfunc::max {*}[lreplace $lengths $chain $chain [expr {$length + 1}]]]
    if {double($longest - $shortest) / $longest > $scan_balance} {
      continue
    }
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $chain $name]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no chain has room for [$inst getName]"
  }
  lassign $best chain name
  set next [escaped $name]
  set si [$next findITerm SI]
  set si_net [$si getNet]
  set qn_net [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $si_net
  $si connect $qn_net
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  touch $si_net
  touch $qn_net
  touch [[$next findITerm SE] getNet]
  set flop_name [string map {\\ {}} [$inst getName]]
  set index [lsearch -exact [lindex $chains $chain] $name]
  lset chains $chain [linsert [lindex $chains $chain] $index $flop_name]
  lappend members [list $chain $flop_name $x $y]
  puts [format "ECO: %s on chain %d ahead of %s, %.1f um away" $flop_name $chain $name \
    [expr {double($best_distance) / $dbu}]]
}

# Write the chain file again
set file [open $layout_dir/scan_chains.txt w]
puts $file "# chain scan_in scan_out length; then the flops from scan_in to scan_out"
puts $file "# Every stage inverts (SDFH has QN only). Written by the functional ECO stage."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chain_names $chain] number scan_in scan_out
  puts $file "chain $number $scan_in $scan_out [llength [lindex $chains $chain]]"
  foreach name [lindex $chains $chain] {
    puts $file "  $name"
  }
}
close $file
puts "ECO: chain lengths [lmap chain $chains {llength $chain}]"
global_connect

# Legalize the new cells around the start cells, which are held in place
proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 1]
    }
  }
}
hold_start_cells
detailed_placement
release_start_cells
check_placement

# Repair only the new and changed nets: every start cell and every untouched
# start net is left as it is
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [dict exists $start_nets [$net getName]]
      && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "ECO: $held_nets start nets and [dict size $start_cells] start cells held"

# Stop if a net that the repair must reach is held
set held_touched 0
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net isDoNotTouch]} {
    puts "ECO: net $name is changed but held"
    incr held_touched
  }
}
if {$held_touched > 0} {
  error "ECO: $held_touched changed nets are held"
}
estimate_parasitics -placement
report_scene_slacks eco_patch_before

# Lock the start cells through the repair where the settings ask for it,
# because the repair otherwise shifts a neighbour by a site to make room for
# a sized or inserted cell
if {$eco_lock_repair} {
  hold_start_cells
}
repair_design_untied
repair_timing -setup -setup_margin $eco_setup_margin_patch
repair_timing -hold -hold_margin $eco_hold_margin_patch
if {$eco_lock_repair} {
  release_start_cells
}

# Legalize the repair buffers
hold_start_cells
detailed_placement
release_start_cells
check_placement
global_connect
check_supply_pins

# Take the wires off every net of a new or changed cell
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  } else {
    lassign [dict get $start_cells $name] master status x y
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      puts "ECO: start cell $name moved from $x $y to [$inst getLocation]"
      incr moved
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $added cells added, [llength $removed] removed, $moved start cells moved, $rerouted nets to route"

# List the added cells and the nets to route, for the record and the picture
set file [open $layout_dir/eco_changes.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $file [list added [$inst getName] [[$inst getMaster] getName]]
  }
}
foreach name $removed {
  puts $file [list removed $name]
}
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && ![$net isSpecial]} {
    puts $file [list net $name]
  }
}
close $file
if {$moved > 0} {
  error "ECO: $moved start cells moved"
}

# Route the new and changed nets globally
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slacks eco_patch
report_checks -path_delay max -through [get_cells ${eco_cell_prefix}*] -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/eco_patch_paths.rpt

# List the slow-corner setup slack of every endpoint that the patch reaches, to read each new
# path against its budget before the detailed route
report_checks -path_delay max -scenes slow -through [get_cells ${eco_cell_prefix}*] \
  -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $report_dir/eco_patch_endpoints.rpt
report_design_area
write_db $layout_dir/1_patch.odb
