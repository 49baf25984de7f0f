# Hold buffers by the class of endpoint that they serve, with the clock arrivals behind each class
source flow/setup.tcl

set ::clock_tree_built 1
set stage [env_or HOLD_STAGE 6_final]
load_stage $stage
load_constraints
set corner [lindex $corners 0]
if {$stage eq "6_final"} {
  foreach spef_corner $corners {
    read_spef -corner $spef_corner $pnr_dir/$design.$spef_corner.spef
  }
} else {
  estimate_parasitics -placement
}

set macro_pins {addr_in address wd_in data we_in "write enable" ce_in "chip select"}

# Class of a hold endpoint and the mode in which its paths are timed
proc endpoint_class {pin startpoint} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list "output port" both]
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set port [regsub {\[.*} [get_property $pin lib_pin_name] ""]
  if {[get_property $startpoint is_port]} {
    return [list "input port" both]
  }
  if {[string match fakeram* $ref]} {
    return [list "macro [dict get $::macro_pins $port]" func]
  }
  if {[string match SDFH* $ref] && $port eq "SI"} {
    return [list "scan input" shift]
  }
  if {[string match ICG* $ref]} {
    return [list "clock gate enable" func]
  }
  set start_ref [get_property [get_cells -of_objects $startpoint] ref_name]
  if {[string match fakeram* $start_ref]} {
    return [list "macro to register" func]
  }
  return [list "register to register" func]
}

# Worst hold path of each endpoint, read from its report: clock arrival at launch and capture, the
# library hold time, and the delay of the hold cells on the path
set endpoints {}
proc endpoint_figures {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::endpoints $name]} {
    return [dict get $::endpoints $name]
  }
  set path [find_timing_paths -to $pin -path_delay min -corner $::corner]
  if {$path eq ""} {
    dict set ::endpoints $name {}
    return {}
  }
  set startpoint [get_property $path startpoint]
  with_output_to_variable text {
    report_checks -to $pin -path_delay min -corner $::corner -format full_clock_expanded
  }
  set launch ""
  set capture ""
  set library_hold ""
  set hold_delay 0.0
  set section data
  set last_time ""
  foreach line [split $text "\n"] {
    if {$section eq "data" && [string match "*data arrival time" $line]} {
      set section capture
      set last_time ""
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time what]} {
      if {$section eq "data"} {
        if {$launch eq "" && ([regexp {/CLK \(|/clk \(} $what] || $what eq "input external delay")} {
          set launch $time
        }
        if {[regexp {^[v^] (hold[0-9]+)/Y } $what]} {
          set hold_delay [expr {$hold_delay + $delay}]
        }
      } elseif {$what eq "clock uncertainty" && $capture eq ""} {
        set capture $last_time
      } elseif {$what eq "library hold time"} {
        set library_hold $delay
      }
      set last_time $time
    }
  }
  if {$launch eq "" || $capture eq "" || $library_hold eq ""} {
    puts "hold_report: unread report for $name"
    puts $text
    error "hold_report: unread report for $name"
  }
  lassign [endpoint_class $pin $startpoint] class mode
  set figures [list $class $mode $launch $capture $library_hold $hold_delay [get_property $path slack]]
  dict set ::endpoints $name $figures
  return $figures
}

# Each hold buffer counts a share to every endpoint that it reaches
set shares {}
set buffers 0
foreach inst [[block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr buffers
  set reached {}
  foreach pin [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only] {
    set figures [endpoint_figures $pin]
    if {$figures ne ""} {
      lappend reached $figures
    }
  }
  if {[llength $reached] == 0} {
    dict incr shares "none" 0
    continue
  }
  foreach figures $reached {
    set key "[lindex $figures 0] ([lindex $figures 1])"
    if {![dict exists $shares $key]} {
      dict set shares $key 0.0
    }
    dict set shares $key [expr {[dict get $shares $key] + 1.0 / [llength $reached]}]
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Table by class: endpoints are those that hold cells serve
set report [open $pnr_dir/reports/hold_cells_$corner.txt w]
puts $report "hold cells of $stage at $corner: $buffers"
puts $report [format "%-34s %8s %9s %9s %9s %9s %9s %9s %9s" class cells endpoints launch capture \
  lib_hold hold_delay slack worst]
foreach key [lsort [dict keys $shares]] {
  set launch {}
  set capture {}
  set library_hold {}
  set delay {}
  set slack {}
  dict for {name figures} $endpoints {
    if {$figures eq "" || "[lindex $figures 0] ([lindex $figures 1])" ne $key} {
      continue
    }
    lappend launch [lindex $figures 2]
    lappend capture [lindex $figures 3]
    lappend library_hold [lindex $figures 4]
    lappend delay [lindex $figures 5]
    lappend slack [lindex $figures 6]
  }
  if {[llength $launch] == 0} {
    puts $report [format "%-34s %8.0f" $key [dict get $shares $key]]
    continue
  }
  puts $report [format "%-34s %8.0f %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $key [dict get $shares $key] \
    [llength $launch] [median $launch] [median $capture] [median $library_hold] [median $delay] [median $slack] \
    [tcl::mathfunc::min {*}$slack]]
}
puts $report "medians (ps) over the endpoints of each class, from the worst hold path of each: clock arrival at"
puts $report "launch (or the input delay) and at capture, library hold time, delay of the hold cells, slack;"
puts $report "worst: the least slack in the class"
close $report
puts [read [open $pnr_dir/reports/hold_cells_$corner.txt]]
