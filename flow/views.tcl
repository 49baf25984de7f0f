# Liberty model of the routed block for one corner and one mode (SIGNOFF_MODE), from that mode's
# hand-off constraints (HANDOFF_SDC)
source flow/setup.tcl

set ::clock_tree_built 1
set corner [lindex $corners 0]
set mode $::env(SIGNOFF_MODE)
load_stage 6_final

# The port driving cell would be counted into every arc of the model, so the model is timed from
# a copy of the hand-off constraints without it. Case analysis stays, so each mode gets its own arcs.
set source [open $::env(HANDOFF_SDC)]
set views_sdc $pnr_dir/views_${mode}_$corner.sdc
set copy [open $views_sdc w]
set dropped 0
set derates {}
foreach line [split [read $source] "\n"] {
  if {[string match set_driving_cell* [string trim $line]]} {
    incr dropped
  } else {
    puts $copy $line
  }
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} [string trim $line] -> which factor]} {
    dict set derates $which $factor
  }
}
close $source
close $copy
if {$dropped != 1} {
  error "views: expected one set_driving_cell line in the $mode constraints, found $dropped"
}
if {[lsort [dict keys $derates]] ne {early late}} {
  error "views: expected an early and a late derate for the whole design in the $mode constraints, found $derates"
}
read_sdc $views_sdc
read_spef -corner $corner $pnr_dir/$design.$corner.spef

set lib_file $pnr_dir/${design}_${mode}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner $lib_file

# The model writer sets the constraints' derates aside for its delay arcs, while its setup and hold
# checks keep them. Clock to output and the clock tree paths are therefore scaled here by the
# design's early and late derates, which every cell and wire on them takes: each output is driven
# from a register beside its pin, so no macro with its larger derate lies on those paths.
proc arc_derate {timing_type early} {
  switch $timing_type {
    rising_edge - falling_edge {
      return [dict get $::derates [expr {$early ? "early" : "late"}]]
    }
    min_clock_tree_path {
      return [dict get $::derates early]
    }
    max_clock_tree_path {
      return [dict get $::derates late]
    }
  }
  return ""
}

set source [open $lib_file]
set lines [split [read -nonewline $source] "\n"]
close $source
set scaled_lines {}
set first_values {}
set factor ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> timing_type
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set timing_type ""
    set early 0
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    set early 1
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set factor [arc_derate $timing_type $early]
    set first 1
  } elseif {[regexp {^\s*\}} $line]} {
    set factor ""
  } elseif {$factor ne "" && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} {
    set values {}
    foreach value [split $numbers ","] {
      lappend values [regsub {\.?0+$} [format %.2f [expr {$value * $factor}]] ""]
    }
    set line "$head[join $values ,]$tail"
    if {$first && $timing_type in {rising_edge falling_edge}} {
      dict set first_values [list $pin [expr {$early ? "min" : "max"}] $edge] [lindex $values 0]
      set first 0
    }
  }
  lappend scaled_lines $line
}
set out [open $lib_file w]
puts $out [join $scaled_lines "\n"]
close $out

# Each output's arcs at their first point, no clock slew and no load beyond the port's own, against
# the timer's arrival there with the derates. The model's own tables come within 1 ps of the timer
# there, and a derate missing or taken twice would put them 10 ps or more away.
if {![dict size $first_values]} {
  error "views: no clock to output arc found in $lib_file"
}
set_load 0 [all_outputs]
set worst 0.0
dict for {key value} $first_values {
  lassign $key pin min_max edge
  set arrival [get_property [get_ports $pin] arrival_${min_max}_$edge]
  set difference [expr {$value - $arrival}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_arc "$pin $min_max $edge"
  }
}
puts [format "views: %d clock to output tables scaled by %s early and %s late, at most %+.2f ps from the timer (%s)" \
  [dict size $first_values] [dict get $derates early] [dict get $derates late] $worst $worst_arc]
if {abs($worst) > 2.0} {
  error "views: the scaled clock to output of $worst_arc differs from the timer by $worst ps"
}
