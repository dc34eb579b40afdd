# Abstract, netlists, parasitics and scan chains

source [file join [file dirname [info script]] .. settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set database [setting_from_env VIEWS_DATABASE $layout_dir/tsf_final.odb]
set chain_file [setting_from_env VIEWS_CHAINS $layout_dir/scan_chains.txt]
set work_dir $views_dir/work
file mkdir $work_dir

read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Find the keep-out from its placement blockage
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepout] != 4} {
  error "Views: no placement blockage reaches the north-east corner of the die"
}
lassign $keepout kx1 ky1 kx2 ky2
puts "Views: keep-out from ([um $kx1], [um $ky1]) to ([um $kx2], [um $ky2])"

# Write the abstract and open the keep-out below M6 again. The abstract
# writer merges the floorplan's M1 to M5 obstructions over the keep-out into
# the block's own wires, which would show the corner as blocked.
write_abstract_lef $work_dir/tsf_abstract.lef
set file [open $work_dir/tsf_abstract.lef]
set lines [split [read -nonewline $file] \n]
close $file
set keepout_um [lmap value $keepout {um $value}]
lassign $keepout_um kx1_um ky1_um kx2_um ky2_um
set open_layers {M1 M2 M3 M4 M5}
set out [open $views_dir/tsf.lef w]
set section ""
set layer ""
set cut_count 0
set pin_rects {}

# Write a pin's boxes without those inside another box of the pin, which
# repeat the ends of each M9 strap
proc flush_pin_rects {out} {
  foreach rect $::pin_rects {
    lassign $rect line x1 y1 x2 y2
    set inside 0
    foreach other $::pin_rects {
      lassign $other other_line ox1 oy1 ox2 oy2
      if {$other ne $rect && $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2
          && ($x1 != $ox1 || $y1 != $oy1 || $x2 != $ox2 || $y2 != $oy2)} {
        set inside 1
      }
    }
    if {!$inside} {
      puts $out $line
    }
  }
  set ::pin_rects {}
}

foreach line $lines {
  set rect [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> indent x1 y1 x2 y2]
  if {$section eq "pin" && !$rect} {
    flush_pin_rects $out
  }
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END (\S+)\s*$} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  }
  if {[regexp {^\s*LAYER (\S+)} $line -> layer] || !$rect} {
    puts $out $line
    continue
  }
  if {$section eq "pin"} {
    lappend pin_rects [list $line $x1 $y1 $x2 $y2]
    continue
  }

  # Cut each obstruction below M6 around the keep-out
  if {$section ne "obs" || $layer ni $open_layers
      || !($x1 < $kx2_um && $x2 > $kx1_um && $y1 < $ky2_um && $y2 > $ky1_um)} {
    puts $out $line
    continue
  }
  incr cut_count
  if {$y1 < $ky1_um} {
    puts $out [format "%sRECT  %s %s %s %s ;" $indent $x1 $y1 $x2 $ky1_um]
  }
  if {$x1 < $kx1_um && $y2 > $ky1_um} {
    puts $out [format "%sRECT  %s %s %s %s ;" $indent $x1 [expr {max($y1, $ky1_um)}] $kx1_um $y2]
  }
}
close $out
puts "Views: abstract tsf.lef, $cut_count obstructions below M6 cut back to the keep-out edge"

# Write the netlist with and without the physical-only cells
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match *DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
write_verilog -remove_cells $physical_masters $views_dir/tsf.v
write_verilog $views_dir/tsf_physical.v
puts "Views: netlists tsf.v and tsf_physical.v, $physical_count physical-only cells"

# Extract the one corner of the kit's rules as the route stage does
source $rc_file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/tsf.spef
puts "Views: parasitics tsf.spef"

# Write the scan chains with the inversion at each flop's scan input
set file [open $chain_file]
set chain_lines [split [read -nonewline $file] \n]
close $file
set out [open $views_dir/tsf_scan.txt w]
puts $out "# Interlaken-TSF scan chains"
puts $out "# Shift with test_mode 1, mbist_mode 0 and scan_en 1 on rising edges of clk_core."
puts $out "# chain NUMBER SCAN_IN SCAN_OUT LENGTH INVERTED, then one line a flop from scan_in to scan_out:"
puts $out "# POSITION INSTANCE INVERTED, where INVERTED is 1 if the bit there is the complement of the"
puts $out "# bit that entered at scan_in."
puts $out "scan_enable scan_en 1"
puts $out "test_mode test_mode 1"
puts $out "clock clk_core rise"
set chains 0
set flops 0
set members {}
set header ""
lappend chain_lines "chain end"
foreach line $chain_lines {
  if {[regexp {^chain } $line]} {
    if {$header ne ""} {
      lassign $header chain scan_in scan_out length
      set parity 0
      set body {}
      set position 0
      foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "Views: flop $name of chain $chain is not in the layout"
        }
        lassign [scan_hop_driver [[$inst findITerm SI] getNet]] driver inversions
        set parity [expr {($parity + $inversions) % 2}]
        lappend body [format "  %d %s %d" [incr position] $name $parity]

        # Cross the flop itself, which drives its hop from QN
        set parity [expr {$parity ^ 1}]
      }
      lassign [scan_hop_driver [[$block findBTerm $scan_out] getNet]] driver inversions
      set parity [expr {($parity + $inversions) % 2}]
      if {$position != $length} {
        error "Views: chain $chain lists $position flops against a length of $length"
      }
      puts $out "chain $chain $scan_in $scan_out $length $parity"
      puts $out [join $body \n]
      incr chains
      incr flops $position
    }
    set header [lrange $line 1 4]
    set members {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lappend members $name
  }
}
close $out
puts "Views: scan chains tsf_scan.txt, $chains chains of $flops flops"
