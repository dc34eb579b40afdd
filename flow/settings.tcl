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
set strap_width_m9 1.6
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
set scan_chains 13
set scan_chain_limit 1000
set scan_balance 0.05
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set synchronizer_pattern {*sync*}

# Placement
set place_density 0.62
set place_seed 1
