# Scan chain view against the netlist

source [file join [file dirname [info script]] .. settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set chain_file [setting_from_env VIEWS_SCAN $views_dir/tsf_scan.txt]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $views_dir/tsf.v
link_design tsf
set block [ord::get_db_block]

set handle [open $chain_file]
set lines [split [read -nonewline $handle] \n]
close $handle
set faults {}
proc fault {text} {
  lappend ::faults $text
}

# Check each hop from scan_in through the flops to scan_out, with the
# inversion that the file gives at each flop
set chains 0
set flops 0
set seen {}
set scan_enable ""
set previous ""
set parity 0
lappend lines "chain end"
foreach line $lines {
  if {[regexp {^scan_enable (\S+) 1$} $line -> name]} {
    set scan_enable [$block findBTerm $name]
  } elseif {[regexp {^chain } $line]} {
    if {$previous ne ""} {
      lassign [scan_hop_driver [$scan_out getNet]] driver inversions
      set parity [expr {($parity + $inversions) % 2}]
      if {$driver ne $previous} {
        fault "[$scan_out getName] is not driven by the last flop of chain $chain"
      } elseif {$parity != $chain_parity} {
        fault "[$scan_out getName] gives inversion $parity, the file $chain_parity"
      }
      if {$position != $length} {
        fault "chain $chain holds $position flops, the file says $length"
      }
      incr chains
    }
    set previous ""
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) ([01])$} $line -> chain scan_in scan_out_name length chain_parity]} {
      set previous [$block findBTerm $scan_in]
      set scan_out [$block findBTerm $scan_out_name]
      if {$previous eq "NULL" || $scan_out eq "NULL"} {
        fault "chain $chain has no port $scan_in or $scan_out_name"
        set previous ""
      }
      set parity 0
      set position 0
    } elseif {$line ne "chain end"} {
      fault "unreadable chain line: $line"
    }
  } elseif {[regexp {^  (\d+) (\S+) ([01])$} $line -> number name inverted] && $previous ne ""} {
    incr position
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "$name is not in the netlist"
      set previous ""
      continue
    }
    lassign [scan_hop_driver [[$inst findITerm SI] getNet]] driver inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$driver ne $previous} {
      fault "$name at $chain/$number is not fed from the flop before it"
    } elseif {$parity != $inverted} {
      fault "$name at $chain/$number sees inversion $parity, the file $inverted"
    }
    lassign [scan_hop_driver [[$inst findITerm SE] getNet]] enable_driver enable_inversions
    if {$scan_enable eq "" || $enable_driver ne $scan_enable || $enable_inversions % 2} {
      fault "$name does not take scan_en on SE"
    }
    if {[dict exists $seen $name]} {
      fault "$name stands in two places"
    }
    dict set seen $name 1
    set previous $inst
    set parity [expr {$parity ^ 1}]
    incr flops
  }
}

# Every scan flop of the netlist must be in a chain. The netlist reader keeps
# the backslashes of escaped brackets in instance names.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $seen $name]} {
      fault "$name is in no chain"
    }
  }
}

if {$chains == 0 || [llength $faults] > 0} {
  puts "FAIL chains: [llength $faults] faults in [file tail $chain_file]: [join [lrange $faults 0 4] {; }]"
  exit 1
}
puts "PASS chains: $chains chains of $flops flops, every hop and inversion as the file says, all $scan_flops scan flops"
