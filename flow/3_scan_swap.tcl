# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $layout_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Replace every flop by its scan twin of the same drive and threshold, under
# the same name. Both have only QN, so the function holds with the scan
# enable low. The masters differ in pin count, so swapMaster refuses them.
array set scan_twin $scan_flop_map
array set swapped {}
set inverted 0
proc replace_flop {inst twin_name} {
  set block [$inst getBlock]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "Scan swap: no $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  $inst rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  return $scan_flop
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFASRHQN|DFFLQN|DFFLQ)} $master_name]} {
    error "Scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^(DFFHQNx\d|DFFHQx4)(_ASAP7_75t_.*)$} $master_name -> flop suffix]} {
    continue
  }

  # Keep the QN net of a flop with QN
  if {[info exists scan_twin($flop)]} {
    set scan_flop [replace_flop $inst $scan_twin($flop)$suffix]
    [$scan_flop findITerm QN] connect [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    incr swapped($flop)
    continue
  }

  # Drive the Q net of a flop with Q through an inverter
  set name [$inst getName]
  set scan_flop [replace_flop $inst SDFHx4$suffix]
  set qn_net [odb::dbNet_create $block ${name}_qn]
  [$scan_flop findITerm QN] connect $qn_net
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3$suffix] ${name}_q_inv]
  [$inverter findITerm A] connect $qn_net
  [$inverter findITerm Y] connect [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  incr inverted
}

# Connect the supplies of new cells
global_connect
check_supply_pins

set total 0
foreach flop [lsort [array names swapped]] {
  puts "Scan swap: $swapped($flop) $flop to $scan_twin($flop)"
  incr total $swapped($flop)
}
puts "Scan swap: $total flops swapped, $inverted rebuilt with an inverter"
if {$total + $inverted == 0} {
  error "Scan swap: no flop found"
}

write_db $layout_dir/3_scan.odb
