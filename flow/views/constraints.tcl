# Stand-alone constraints of each mode

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set root_dir [file dirname $flow_dir]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set constraints_dir [file normalize $root_dir/constraints]
set work_dir $views_dir/work
set modes [setting_from_env VIEWS_MODES {func shift mbist}]

# Options of the port delay commands that take a value
set valued_options {-clock -reference_pin}

# Run one mode's constraints in an interpreter of their own, in which every
# SDC command is recorded with its arguments and the file and line it came
# from. Object queries return themselves as text.
proc trace_constraints {mode} {
  set sdc [interp create]
  $sdc eval [list set constraints_dir $::constraints_dir]
  $sdc eval {
    set recorded {}
    set skipped {}
    proc record {command arguments} {
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"
            && [string first $::constraints_dir/ [dict get $frame file]] == 0} {
          lappend ::recorded [list [dict get $frame file] [dict get $frame line] $command $arguments]
          return
        }
      }
      lappend ::recorded [list "" 0 $command $arguments]
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
      proc $query {args} "return \"\\\[$query \[list {*}\$args\]\\\]\""
    }
    foreach query {all_inputs all_outputs all_clocks all_registers} {
      proc $query {args} "return \"\\\[$query\\\]\""
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin @$clock]
    }
    proc unknown {command args} {
      record $command $args
      return ""
    }
    rename source real_source
  }
  $sdc alias source source_inside $sdc
  $sdc eval [list real_source $::constraints_dir/tsf_$mode.sdc]
  set result [list [$sdc eval {set recorded}] [$sdc eval {set skipped}]]
  interp delete $sdc
  return $result
}

# Follow a source inside the constraints folder, and leave out the sign-off
# file that gives the clock arrival, whose result becomes numbers here
proc source_inside {sdc file} {
  set file [file normalize $file]
  if {[string first $::constraints_dir/ $file] == 0} {
    return [$sdc eval [list real_source $file]]
  }
  $sdc eval [list lappend skipped $file]
  return ""
}

# Find the comment that heads the paragraph of a line
array set file_lines {}
proc paragraph_comment {file line} {
  if {$file eq ""} {
    return {}
  }
  if {![info exists ::file_lines($file)]} {
    set handle [open $file]
    set ::file_lines($file) [split [read $handle] \n]
    close $handle
  }
  set lines $::file_lines($file)
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [lindex $lines $index]
    if {[string trim $text] eq ""} {
      return {}
    }
    if {[string match "#*" [string trim $text]]} {
      break
    }
    incr index -1
  }
  set last $index
  while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
    incr index -1
  }
  if {$last < 0} {
    return {}
  }
  return [list $file [expr {$index + 1}] [lmap text [lrange $lines [expr {$index + 1}] $last] {string trim $text}]]
}

# Turn a port delay that counts from a register's clock arrival into one that
# counts from the clock edge at the port: late arrival at SS for -max, early
# arrival at FF for -min, added on inputs and taken off on outputs
proc port_delay {command arguments} {
  set words {}
  set clock ""
  set side ""
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in $::valued_options} {
      set value [lindex $arguments [incr i]]
      if {$word eq "-reference_pin"} {
        set clock [string range $value 1 end]
        continue
      }
      lappend words $word $value
    } elseif {$word in {-max -min}} {
      set side $word
      lappend words $word
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend words $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional delay objects
  if {$clock ne ""} {
    if {$side eq ""} {
      error "Views: $command with a reference register needs -max or -min"
    }
    set corner [expr {$side eq "-max" ? "SS" : "FF"}]
    set edge [expr {$side eq "-max" ? "late" : "early"}]
    if {$command eq "set_output_delay"} {
      set edge [expr {$edge eq "late" ? "early" : "late"}]
    }
    if {![dict exists $::arrival $corner $clock,$edge]} {
      error "Views: no $edge arrival of $clock at $corner"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [format %.1f [expr {$delay + $sign * [dict get $::arrival $corner $clock,$edge]}]]
  }
  return [concat $command $words [list $delay] [list $objects]]
}

# Read the arrivals that one mode and corner measured
proc read_arrival {file} {
  set reader [interp create]
  $reader eval [list source $file]
  set times [$reader eval {array get arrival}]
  interp delete $reader
  return $times
}

# Write a command with its object queries as they were given
proc command_text {command arguments} {
  set words [list $command]
  foreach word $arguments {
    if {[regexp {^\[.*\]$} $word] || [string is double -strict $word] || [regexp {^-\S+$} $word]} {
      lappend words $word
    } else {
      lappend words [list $word]
    }
  }
  return [join $words " "]
}

foreach mode $modes {
  set arrival [dict create]
  foreach corner {SS FF} {
    dict set arrival $corner [read_arrival $work_dir/arrival_${mode}_$corner.tcl]
  }
  lassign [trace_constraints $mode] recorded skipped
  set out [open $views_dir/tsf_$mode.sdc w]
  puts $out "# Interlaken-TSF $mode mode, stand-alone"
  puts $out ""
  puts $out "# Port budgets count from the clock edge at the clock port, in ps. Sign-off counts"
  puts $out "# them from a register near the mean clock arrival, so each -max value adds that"
  puts $out "# register's late arrival at SS on an input and takes off its early one on an"
  puts $out "# output, and each -min value does the same with the arrivals at FF. Time setup"
  puts $out "# at SS and hold at FF with this file."
  foreach corner {SS FF} {
    set times [dict get $arrival $corner]
    foreach clock {clk_core clk_ring} {
      if {[dict exists $times $clock,early]} {
        puts $out [format "#   %s at %s: early %.1f, late %.1f at %s" $clock $corner \
          [dict get $times $clock,early] [dict get $times $clock,late] [dict get $times $clock,reference]]
      }
    }
  }
  puts $out ""
  puts $out "current_design tsf"
  puts $out "set_units -time ps -capacitance fF"
  set comment_seen {}
  set commands 0
  set last_file ""
  foreach entry $recorded {
    lassign $entry file line command arguments
    set comment [paragraph_comment $file $line]

    # Head each paragraph with its comment, or with the file's title where
    # a file begins without one
    if {[llength $comment] && [lrange $comment 0 1] ni $comment_seen} {
      lappend comment_seen [lrange $comment 0 1]
      puts $out ""
      puts $out [join [lindex $comment 2] \n]
    } elseif {![llength $comment] && $file ne $last_file} {
      puts $out ""
      puts $out [lindex $::file_lines($file) 0]
    }
    set last_file $file
    if {$command in {set_input_delay set_output_delay}} {
      set text [port_delay $command $arguments]
      set command [lindex $text 0]
      set arguments [lrange $text 1 end]
    }
    puts $out [command_text $command $arguments]
    incr commands
  }

  # Propagate the clocks, as sign-off times the built tree
  puts $out ""
  puts $out "# Time the built clock tree"
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
  puts "Views: constraints tsf_$mode.sdc, $commands commands, left out [lmap file $skipped {file tail $file}]"
}
