# Functional ECO settings

source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]

# Start layout and patch
set eco_start_dir [setting_from_env ECO_START_DIR $root_dir/build/layout]
set eco_patch_dir [setting_from_env ECO_PATCH_DIR $layout_dir/patch]

# Placement of the new cells
set eco_place_rounds 30

# Repair on the new and changed nets, with the margins of the timing ECO stage
set eco_setup_margin_patch 20
set eco_hold_margin_patch 15

# Scan chains
set eco_chain_file $eco_start_dir/scan_chains.txt

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock net back through buffers and inverters; 1 if a gate or a
# multiplexer lies between it and its root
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

# Nets of a clock tree below a net, through buffers and inverters only, that
# drive a register clock pin, with the position of their driver
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(SDFH|DFF)} $master] && $pin eq "CLK"} {
        set drives_register 1
      } elseif {[string match BUF* $master] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_register && $driver ne "NULL"} {
      lappend leaves [list $net {*}[inst_centre [$driver getInst]]]
    }
  }
  return $leaves
}
