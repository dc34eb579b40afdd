# Layout settings

# Design and paths
set design tsf
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set netlist [setting_from_env LAYOUT_NETLIST $root_dir/build/synth/tsf.v]
set sdc_file [setting_from_env LAYOUT_SDC $root_dir/constraints/tsf_func.sdc]
set layout_dir [setting_from_env LAYOUT_DIR $root_dir/build/layout]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Threads
set threads [setting_from_env LAYOUT_THREADS 8]
set_thread_count $threads

# Libraries at the slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram7_256x34
set lef_files [list $tech_lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$macro_master.lef
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
# Macro view last: the first library read sets the time unit (ps).
lappend lib_files $platform_dir/lib/NLDM/$macro_master.lib
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl

proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

# Read constraints and stop on any line that matches nothing or fails
proc read_constraints {file} {
  tee -quiet -variable messages [list read_sdc $file]
  set faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|Warning|Error}]
  if {[llength $faults] > 0} {
    error "Constraints: [llength $faults] faults in [file tail $file]:\n[join $faults \n]"
  }
  puts "Constraints: read [file tail $file] without faults"
}

# Stop on any supply pin of a cell that is not on a supply net of its kind
proc check_supply_pins {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "Supply: [llength $open_pins] supply pins unconnected: [lrange $open_pins 0 4]"
  }
  puts "Supply: every supply pin is on its net"
}

# Stop on a macro outside the core, in the keep-out from the given corner, on
# another macro or left movable
proc check_macros {keepout_x keepout_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keepout_x [expr {round($keepout_x * $dbu)}]
  set keepout_y [expr {round($keepout_y * $dbu)}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
      lappend faults "$name enters the keep-out"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
  }
  if {[llength $faults] > 0} {
    error "Macros: [llength $faults] illegal placements: [join [lrange $faults 0 4] {; }]"
  }
  puts "Macros: [llength $macros] inside the core, clear of the keep-out and of each other"
}

# Cells the repair steps may not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7*}

# Floorplan
set utilization 0.54
set utilization_tolerance 0.01
set aspect_ratio 1.5
set core_margin 1.08
set site_name asap7sc7p5t
set keepout_width_fraction 0.2
set keepout_height_fraction 0.25
# Release 1.0 sizes the die for its utilization, pins the cores between the
# macro rows and sizes the keep-out by fractions of the die.
set die_area ""
set keepout_size ""
set core_pin_span band
set place_routability_target ""
set keepout_layers {M1 M2 M3 M4 M5}
# Rows stop two sites short of the keep-out, so that no rail end meets its M2 blockage
set keepout_row_gap 0.108

# Macros: facing pairs, pins toward a channel between them
set macro_channel 12.0
set macro_row_halo 0.54
# Macros that stand back to back keep one halo apart, because the router's
# checker fails abutting macro obstructions. The gap is too narrow for a row.
set macro_back_gap 0.54
set banks_north {0 1}
set banks_south_west {2}
set banks_south_east {3}

# Release 1.3C, the compact layout, takes a fixed die of at most 24,360 um2 with
# the monitor keep-out at its release 1.0 size. Its cores' pins stay between the
# macro rows: spread down to the south edge, the southern cores' nets crossed
# the south banks on M6 alone and overflowed at the strap groups over them.
# Placement aims at 65% of the routing capacity, below the router's reserve,
# to spread the bank logic in the narrower band.
set layout_release [setting_from_env LAYOUT_RELEASE 1.0]
switch -- $layout_release {
  1.0 {}
  1.3C {
    set die_area 24360
    set keepout_size {40.262 33.615}
    set core_pin_span band
    set utilization 0.61
    set place_routability_target 0.65
  }
  default {
    error "Floorplan: no settings for layout release $layout_release"
  }
}

# Keep-out size on a die of the given size
proc keepout_width {die_width} {
  if {$::keepout_size ne ""} {
    return [lindex $::keepout_size 0]
  }
  return [expr {$die_width * $::keepout_width_fraction}]
}
proc keepout_height {die_height} {
  if {$::keepout_size ne ""} {
    return [lindex $::keepout_size 1]
  }
  return [expr {$die_height * $::keepout_height_fraction}]
}

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_corner_clearance 2.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row_width 14.0

# Power grid
set rail_layers {M1 M2}
set rail_width 0.018
# A stack's pads are as wide as its M9 strap allows. At 0.48 um they hold four
# cuts and land 0.366 um wide on M5 and 0.374 um on M7, inside the deck's width
# limits and off the even multiples of the minimum width that it forbids.
set strap_width_m9 0.48
set strap_pitch_m9 10.8
set strap_pair_gap 1.2
set strap_clearance 3.2
set cut_pitch_rail_stack {0.114 0.114}
# M8 straps lie exactly over rails of their own net. The rails alternate every
# row, so the second net's strap lies an odd number of rows above the first.
# At 0.32 um a strap keeps 0.07 um from the via stacks that M9 drops onto the
# rails of the other net.
set strap_width_m8 0.32
set strap_pitch_m8 2.16
set strap_rows_apart_m8 3
set strap_spacing_m8 0.04
set strap_macro_margin_m8 0.5
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set strap_resistance {M8 8.4e-3 M9 8.9e-3}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 14
set scan_chain_limit 1000
set scan_balance 0.05
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set chain_end_patterns {*sync* u_ring.*}

# Placement
set place_density 0.62
set place_seed 1

# Libraries at the fast corner: the same groups, and the macro's typical view again
set fast_lib_files [lmap lib $lib_files {string map {_SS_ _FF_} $lib}]

# Read the views for timing at the slow and fast corners together
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner fast $lib
  }
}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_pin clk
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Timing repair
set hold_buffer BUFx2_ASAP7_75t_R
set setup_margin 10
set hold_margin 10

# Report the worst setup and hold slack of every mode and corner, and return
# the worst setup slack
proc report_scene_slacks {stage} {
  set file [open $::report_dir/${stage}_slacks.rpt w]
  set worst_setup ""
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set line "Slack: $stage $name"
    foreach side {max min} {
      tee -quiet -variable text [list report_checks -path_delay $side -scenes $name -format end \
        -group_path_count 1 -digits 1]
      set worst ""
      foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      append line [format " %s %s" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      if {$side eq "max" && $worst ne "" && ($worst_setup eq "" || $worst < $worst_setup)} {
        set worst_setup $worst
      }
    }
    puts $line
    puts $file $line
  }
  foreach side {max min} {
    tee -quiet -variable text [list report_tns -$side -digits 1]
    puts "Slack: $stage [string trim $text]"
    puts $file [string trim $text]
  }
  close $file
  return $worst_setup
}

# Routing
set routing_adjustment 0.25
set route_time_limit 3600
# Detailed routing starts only if setup misses by less than this on the global routes
set route_setup_limit [setting_from_env ROUTE_SETUP_LIMIT 50]

# ECO on the routed database. The flow reads hold at the fast corner up to
# 1 ps better than sign-off does, so hold is repaired below 5 ps.
set eco_setup_target 0
set eco_hold_target 5
set eco_setup_margin 5
set eco_hold_margin 10

# Finish
# Each threshold voltage has its own implant, so gaps beside each kind need its filler
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Stop if a port budget counts from no clock arrival. A budget read against
# the tree counts from a register clock pin at the mean arrival, and the pin is
# chosen over every scene loaded. A pin that only another mode clocks (a ring
# register that clk_core reaches in shift alone) leaves the port's delay
# counting from zero, which showed as 225 ps of false hold misses at the fill
# inputs and 3,900 needless hold buffers at global route.
proc check_port_budgets {mode ports} {
  set scene [expr {$mode eq "func" ? "slow" : "${mode}_slow"}]
  foreach port $ports {
    tee -quiet -variable text [list report_checks -from [get_ports $port] -path_delay min \
      -scenes $scene -format full_clock_expanded -digits 1]
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) [v^] input external delay} $text -> delay time]} {
      error "Constraints: no timed path from $port in mode $mode"
    }
    if {$time - $delay <= 0} {
      error "Constraints: the budget of $port in mode $mode counts from no clock arrival"
    }
  }
  puts "Constraints: budgets of [join $ports {, }] in mode $mode count from the tree"
}
set budget_ports {func {fill_line[0] ring_in_valid} mbist {fill_line[0] ring_in_valid} shift {scan_in[0]}}

# Add a test mode at both corners, timed against the built tree. Add mbist
# before shift, so that its budgets are chosen over scenes of the same clocks.
proc add_timing_mode {mode} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::lib_files
  define_scene ${mode}_fast -mode $mode -liberty $::fast_lib_files
  read_constraints $::root_dir/constraints/tsf_$mode.sdc
  set_propagated_clock [all_clocks]

  # Read the budgets again once the new mode has been timed on the tree.
  # Before that its mean clock arrival reads zero, and the port budgets of the
  # mode would not follow the tree (mbist missed by 170 ps at global route).
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    read_constraints $::root_dir/constraints/tsf_$mode.sdc
    set_propagated_clock [all_clocks]
    check_port_budgets $mode [dict get $::budget_ports $mode]
  }
}

# Repair slew and load with the test pins free. Case analysis holds some nets
# constant in every mode, such as those behind the ring clock select, and the
# timer then gives them no slew, while sign-off holds them to the limits too.
# The functional values are set again by hand, because reading the mode's
# constraints again would choose its budgets over the scenes of every mode.
proc repair_design_untied {} {
  set_mode func
  set test_pins [get_ports {test_mode mbist_mode scan_en}]
  unset_case_analysis $test_pins
  repair_design -case_ports
  set_case_analysis 0 $test_pins
  check_port_budgets func [dict get $::budget_ports func]
}

# Follow a scan hop back from a pin through buffers and inverters, which
# repair may have put there, to the cell or port that drives it
proc scan_hop_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [lindex [$net getBTerms] 0] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return [list $inst $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inversions]
}

# Stop unless every chain of the chain file runs from its scan_in port
# through its flops in order to its scan_out port, with an even count of
# inverters on each hop
proc check_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set file [open $chain_file]
  set lines [split [read $file] \n]
  close $file
  set faults {}
  set flops 0
  set chains 0
  set previous ""
  lappend lines "chain end"
  foreach line $lines {
    if {[regexp {^chain } $line]} {
      if {$previous ne ""} {
        lassign [scan_hop_driver [$scan_out getNet]] driver inversions
        if {$driver ne $previous || $inversions % 2} {
          lappend faults "[$scan_out getName] is not driven by the last flop of its chain"
        }
      }
      if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> chain scan_in scan_out_name length]} {
        set previous [$block findBTerm $scan_in]
        set scan_out [$block findBTerm $scan_out_name]
        if {$previous eq "NULL" || $scan_out eq "NULL"} {
          lappend faults "chain $chain has no port $scan_in or $scan_out_name"
          set previous ""
        }
        incr chains
      }
      continue
    }
    if {![regexp {^  (\S+)$} $line -> name] || $previous eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    lassign [scan_hop_driver [[$inst findITerm SI] getNet]] driver inversions
    if {$driver ne $previous || $inversions % 2} {
      lappend faults "$name is not fed from the flop before it"
    }
    set previous $inst
    incr flops
  }
  if {[llength $faults] > 0} {
    error "Scan: [llength $faults] chain faults: [join [lrange $faults 0 4] {; }]"
  }
  if {$flops == 0} {
    error "Scan: no flop found in $chain_file"
  }
  puts "Scan: $chains chains of $flops flops run in order from scan_in to scan_out"
}

# Stop before detailed routing unless every gcell edge over the global
# router's reserve lies under an M9 strap group, whose via stacks take tracks
# on every layer below, and the router reports no edge short of real tracks.
# A group is a VDD and VSS pair with its gap, since the gcell between the two
# stacks keeps only the tracks that they leave.
proc check_route_congestion {report messages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
          lappend straps [list [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox xMax]) / $dbu}]]
        }
      }
    }
  }
  set groups {}
  foreach strap [lsort -real -index 0 -unique $straps] {
    lassign [lindex $groups end] group_x1 group_x2
    if {[llength $groups] && [lindex $strap 0] - $group_x2 <= $::strap_pair_gap + 0.001} {
      lset groups end [list $group_x1 [expr {max($group_x2, [lindex $strap 1])}]]
    } else {
      lappend groups $strap
    }
  }
  set file [open $report]
  set text [read $file]
  close $file
  set entries [regexp -all -inline \
    {congestion:\d+\s+bbox = \(([\d.]+), [\d.]+\) - \(([\d.]+), [\d.]+\)} $text]
  set count [expr {[llength $entries] / 3}]
  if {$count != [regexp -all {violation type:} $text]} {
    error "Routing: [regexp -all {violation type:} $text] entries in [file tail $report], $count read"
  }

  # Read the router's count of edges short of real tracks
  if {[regexp {GRT-9010\][^\n]*all have free tracks} $messages]} {
    set short 0
  } elseif {[regexp {(\d+) edges short of tracks} $messages -> short]} {
  } elseif {$count == 0 && ![regexp {GRT-9010} $messages]} {
    set short 0
  } else {
    error "Routing: no count of edges short of tracks in the router's messages"
  }

  set under_straps 0
  set elsewhere {}
  foreach {match x1 x2} $entries {
    set covered 0
    foreach group $groups {
      if {[lindex $group 0] < $x2 && [lindex $group 1] > $x1} {
        set covered 1
        break
      }
    }
    if {$covered} {
      incr under_straps
    } else {
      lappend elsewhere [format "%.1f" $x1]
    }
  }
  puts "Routing: $count edges over the reserve, $under_straps under M9 strap groups, $short short of real tracks"
  if {$short > 0 || [llength $elsewhere] > 0} {
    set places [expr {[llength $elsewhere] ? " (x [lrange [lsort -unique -real $elsewhere] 0 9] um)" : ""}]
    error "Routing: [llength $elsewhere] edges over the reserve away from the strap groups$places, $short short of real tracks; detailed routing not started"
  }
}
