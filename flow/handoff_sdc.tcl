# Hand-off constraints of one grade (SDC_FILE) and one mode (SIGNOFF_MODE), resolved on the routed block
source flow/setup.tcl

if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "handoff_sdc: set SIGNOFF_MODE to func or shift"
}
if {[env_or HANDOFF_SDC ""] eq ""} {
  error "handoff_sdc: set HANDOFF_SDC to the file to write"
}
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
load_stage 6_final

# Both corners are loaded, so that the reference register that the constraints pick is the one
# nearest the mean clock arrival at each of them. The parasitics come first, because that pick
# is made while the constraints are read.
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/$design.$corner.spef
}

# Record each constraint with its values, its file and its line. A grade's file sets the period and
# budgets and reads the common constraints beside it, so every file read from that folder is
# recorded. The sign-off tool's procedures, which the common file reads from elsewhere, are not, so
# a constraint that they set for their own use stays out.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_sense set_sense set_propagated_clock set_case_analysis set_logic_zero
  set_logic_one set_driving_cell set_drive set_load set_input_transition set_fanout_load
  set_port_fanout_number set_timing_derate set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_clock_gating_check set_data_check
  set_max_time_borrow group_path set_ideal_network set_ideal_net set_max_area set_operating_conditions
  set_wire_load_model set_wire_load_mode set_units set_cmd_units
}
set sdc_folder [file dirname [file normalize $sdc_file]]
set sdc_lines {}
set recorded {}

proc note_sdc_file {command operation} {
  set path [file normalize [lindex $command end]]
  if {[file dirname $path] ne $::sdc_folder || [dict exists $::sdc_lines $path]} {
    return
  }
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  foreach line $lines {
    if {[regexp {^\s*((?:set|create|group)_\w+)} $line -> command] && $command ni $::sdc_commands} {
      error "handoff_sdc: $command in $path would not be carried over"
    }
  }
  dict set ::sdc_lines $path $lines
}

foreach command $sdc_commands {
  rename $command ::recorded_$command
  proc $command {args} [format {
    set frame [info frame -1]
    if {[dict exists $frame file]} {
      set path [file normalize [dict get $frame file]]
      if {[dict exists $::sdc_lines $path]} {
        lappend ::recorded [list %1$s $args $path [dict get $frame line]]
      }
    }
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}
trace add execution source enter note_sdc_file
source $sdc_file
trace remove execution source enter note_sdc_file
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/$design.$corner.spef
}
if {![llength $recorded]} {
  error "handoff_sdc: no constraint recorded from $sdc_file"
}

# The comment block above a line: code and blank lines of the same group are passed over up to
# the first comment, since every group of the flow's files opens with one
proc comment_above {path line} {
  set lines [dict get $::sdc_lines $path]
  set index [expr {$line - 2}]
  while {$index >= 0 && [string index [string trim [lindex $lines $index]] 0] ne "#"} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string index [string trim [lindex $lines $index]] 0] eq "#"} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return [join $block "\n"]
}

# Buses whose every bit is listed are written with a wildcard
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[(\d+)\]$} [get_name $port] -> base bit]} {
    dict incr bus_width $base
  }
}

proc port_patterns {names} {
  set bits {}
  set order {}
  foreach name $names {
    set key $name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set key $base
      dict lappend bits $base $name
    }
    if {$key ni $order} {
      lappend order $key
    }
  }
  set patterns {}
  foreach key $order {
    if {![dict exists $bits $key]} {
      lappend patterns $key
    } elseif {[llength [lsort -unique [dict get $bits $key]]] == [dict get $::bus_width $key]} {
      lappend patterns "$key\[*\]"
    } else {
      lappend patterns {*}[dict get $bits $key]
    }
  }
  return $patterns
}

proc number_text {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  set text [format %.4f $value]
  return [regsub {\.?0+$} $text ""]
}

# One argument as SDC text: objects by name, numbers without float noise
proc argument_text {value previous} {
  if {[llength $value] > 0 && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> type]} {
    set names {}
    foreach object $value {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind] || $kind ne $type} {
        error "handoff_sdc: mixed objects in one argument: $value"
      }
      set name [get_full_name $object]
      if {$name ni $names} {
        lappend names $name
      }
    }
    switch $type {
      Port {
        return "\[get_ports {[join [port_patterns $names]]}\]"
      }
      Pin {
        return "\[get_pins {[join $names]}\]"
      }
      Clock {
        if {$previous eq "-clock" && [llength $names] == 1} {
          return [lindex $names 0]
        }
        return "\[get_clocks {[join $names]}\]"
      }
      LibertyCell {
        return "\[get_lib_cells {[join $names]}\]"
      }
      Instance {
        return "\[get_cells {[join $names]}\]"
      }
      Net {
        return "\[get_nets {[join $names]}\]"
      }
      default {
        error "handoff_sdc: no SDC form for objects of type $type"
      }
    }
  }
  if {[string is double -strict $value]} {
    return [number_text $value]
  }
  if {[regexp {^[-\w.]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc command_text {command arguments} {
  set words [list $command]
  set previous ""
  foreach value $arguments {
    lappend words [argument_text $value $previous]
    set previous $value
  }
  return [join $words " "]
}

# Reference registers of the port budgets and the mean arrival at each corner
proc arrival_at {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2}]
}

set references {}
foreach item $recorded {
  lassign $item command arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set clock [get_name [lindex [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]] 0]]
    dict set references $clock [lindex $arguments [expr {$at + 1}]]
  }
}
set reference_notes {}
dict for {clock pin} $references {
  set means {}
  set pin_times {}
  foreach corner $corners {
    lappend means [format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner]
    lappend pin_times [format "%.1f ps at %s" [arrival_at $pin $corner $clock] $corner]
  }
  lappend reference_notes "# $clock: mean arrival [join $means {, }]"
  lappend reference_notes "#   reference pin [get_full_name $pin], reached at [join $pin_times {, }]"
  puts "reference $clock: [get_full_name $pin]; mean [join $means {, }]; pin [join $pin_times {, }]"
}

# Write the groups in the order of the flow's files, each under its comments
set output_file $::env(HANDOFF_SDC)
set out [open $output_file w]
puts $out "# $design constraints for the $mode mode, in ps and fF"
puts $out "# Generated by flow/handoff_sdc.tcl from $sdc_file on the routed database; do not edit."
puts $out "# Port delays count from the clock's arrival at a reference register, the one nearest the mean"
puts $out "# arrival at the registers at both corners."
set group ""
set clocks_open 0
set references_written 0
foreach item $recorded {
  lassign $item command arguments path line
  set comment [comment_above $path $line]
  if {$comment ne $group} {
    if {$clocks_open} {
      puts $out "set_propagated_clock \[all_clocks\]"
      set clocks_open 0
    }
    if {!$references_written && "-reference_pin" in $arguments} {
      puts $out ""
      puts $out "# Reference of the port budgets"
      puts $out [join $reference_notes "\n"]
      set references_written 1
    }
    puts $out ""
    if {$comment ne ""} {
      puts $out $comment
    }
    set group $comment
  }
  if {$command eq "create_clock"} {
    set clocks_open 1
  }
  puts $out [command_text $command $arguments]
}
if {$clocks_open} {
  puts $out "set_propagated_clock \[all_clocks\]"
}
close $out
puts "handoff_sdc: [llength $recorded] constraints written to $output_file"
