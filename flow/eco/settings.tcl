# Functional ECO settings

source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]

# Start layout, patch and the prefix of the patch's names
set eco_start_dir [setting_from_env ECO_START_DIR $root_dir/build/layout]
set eco_start_db [setting_from_env ECO_START_DB $eco_start_dir/9_eco.odb]
set eco_patch_dir [setting_from_env ECO_PATCH_DIR $layout_dir/patch]
set eco_cell_prefix [setting_from_env ECO_CELL_PREFIX eco_]

# Clock leaves that take no new flop, because a hold path that ends on them has the least margin
set eco_held_leaves [setting_from_env ECO_HELD_LEAVES {}]

# Placement of the new cells
set eco_place_rounds 30

# Repair on the new and changed nets, with the margins of the timing ECO stage
set eco_setup_margin_patch 20
set eco_hold_margin_patch 15

# Start cells locked during the repair as well. Releases 1.1 and 1.2 were laid out with them
# free, and no start cell moved there, so they keep the default.
set eco_lock_repair [setting_from_env ECO_LOCK_REPAIR 0]

# Scan chains
set eco_chain_file [setting_from_env ECO_CHAIN_FILE $eco_start_dir/scan_chains.txt]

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

# Registers that an input port reaches, or an output port is driven from,
# through buffers and inverters alone
proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set queue [list $net]
      while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $master] && $pin eq "D"} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
            lappend queue [[$inst findITerm Y] getNet]
          }
        }
      }
      continue
    }
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set found [$inst getName] 1
      }
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $found
}

# Report the clock arrival of the new flops against the spread of the port
# registers of each clock, at the slow corner (latest) and the fast one
# (earliest). The ring registers, which both clocks reach through the ring
# clock multiplexer, count under clk_ring alone.
proc report_insertion {block new_flops file} {
  set ports [port_registers $block]
  set report [open $file w]
  set ring {}
  foreach pin [all_registers -clock clk_ring -edge_triggered -clock_pins] {
    dict set ring [get_full_name $pin] 1
  }
  foreach clock {clk_core clk_ring} {
    foreach group {new port} {
      set slow($group) {}
      set fast($group) {}
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || ($clock eq "clk_core" && [dict exists $ring [get_full_name $pin]])} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $new_flops $name]} {
        set group new
      } elseif {[dict exists $ports $name]} {
        set group port
      } else {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]
          && abs($late) < 1e6 && abs($early) < 1e6} {
        lappend slow($group) $late
        lappend fast($group) $early
      }
    }
    foreach group {new port} {
      if {[llength $slow($group)] == 0} {
        set line "ECO: $clock has no $group register timed"
      } else {
        set line [format "ECO: %s arrival at %d %s registers, slow %.1f to %.1f ps, fast %.1f to %.1f ps" \
          $clock [llength $slow($group)] $group [tcl::mathfunc::min {*}$slow($group)] \
          [tcl::mathfunc::max {*}$slow($group)] [tcl::mathfunc::min {*}$fast($group)] \
          [tcl::mathfunc::max {*}$fast($group)]]
      }
      puts $line
      puts $report $line
    }
  }
  close $report
}
