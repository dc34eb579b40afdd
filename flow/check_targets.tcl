# Threshold voltage and keep-out check

source [file join [file dirname [info script]] settings.tcl]

# Read the final design unless a test has loaded one
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  set database [setting_from_env CHECK_DATABASE $layout_dir/tsf_final.odb]
  puts "Targets: reading $database"
  read_db $database
  set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc result {name passed figure} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
}

# Count standard cells by threshold voltage, without macros, fill and taps
set slvt_limit 0.28
array set vt_count {R 0 L 0 SL 0}
set unknown {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  } else {
    lappend unknown [$master getName]
  }
}
set cells [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "INFO vt_share %s: %d cells, %.1f%%" $name $vt_count($vt) \
    [expr {$cells > 0 ? 100.0 * $vt_count($vt) / $cells : 0}]]
}
result vt_names [expr {[llength $unknown] == 0 && $cells > 0}] \
  "$cells standard cells, [llength $unknown] without a threshold voltage [lrange [lsort -unique $unknown] 0 4]"
set slvt_share [expr {$cells > 0 ? double($vt_count(SL)) / $cells : 1.0}]
result slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.1f%% of %d cells (limit %.0f%%)" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}]]

# Keep-out corner of the die
set die [$block getDieArea]
set kx1 [expr {[$die xMax] - round([keepout_width [expr {double([$die dx]) / $dbu}]] * $dbu)}]
set ky1 [expr {[$die yMax] - round([keepout_height [expr {double([$die dy]) / $dbu}]] * $dbu)}]
set kx2 [$die xMax]
set ky2 [$die yMax]
puts [format "INFO keepout: (%.3f, %.3f) to (%.3f, %.3f) um" \
  [expr {double($kx1) / $dbu}] [expr {double($ky1) / $dbu}] [expr {double($kx2) / $dbu}] [expr {double($ky2) / $dbu}]]

# Report the final utilization without fill, over the core less the keep-out
set core [$block getCoreArea]
set usable [expr {(double([$core dx]) * [$core dy] \
  - double([$core xMax] - $kx1) * ([$core yMax] - $ky1)) / $dbu / $dbu}]
puts [format "INFO utilization_final: %.2f%% of %.0f um2 (cells %.0f um2, macros %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $usable}] $usable $cell_area $macro_area]

# Count routed wires and vias below M6 inside the keep-out, by layer
proc below_m6 {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [expr {[$layer getRoutingLevel] < 6}]
  }
  return [expr {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] < 6}]
}
proc via_bottom {item} {
  set via [$item getTechVia]
  if {$via eq "NULL" && [string match *dbShape* $item]} {
    set via [$item getVia]
  } elseif {$via eq "NULL"} {
    set via [$item getBlockVia]
  }
  return [$via getBottomLayer]
}
array set intrusions {}
set routed_nets 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $iterator begin $wire
    while {[$iterator next $shape]} {
      incr shapes
      if {!([$shape xMin] < $kx2 && [$shape xMax] > $kx1 && [$shape yMin] < $ky2 && [$shape yMax] > $ky1)} {
        continue
      }
      if {[$shape isVia]} {
        set layer [via_bottom $shape]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[below_m6 $layer]} {
        incr intrusions([$layer getName])
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {!([$sbox xMin] < $kx2 && [$sbox xMax] > $kx1 && [$sbox yMin] < $ky2 && [$sbox yMax] > $ky1)} {
        continue
      }
      if {[$sbox isVia]} {
        set layer [via_bottom $sbox]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[below_m6 $layer]} {
        incr intrusions([$layer getName])
      }
    }
  }
}
set intruding 0
set by_layer {}
foreach layer [lsort [array names intrusions]] {
  incr intruding $intrusions($layer)
  lappend by_layer "$layer $intrusions($layer)"
}
result keepout_routed [expr {$routed_nets > 0 && $intruding == 0}] \
  "$intruding of $shapes shapes on $routed_nets routed nets lie below M6 in the keep-out [join $by_layer {, }]"

if {$failures > 0} {
  puts "Target check: $failures checks failed"
  exit 1
}
puts "Target check: all checks passed"
exit 0
