# Hold slack of the final layout against sign-off's, endpoint by endpoint, for one mode and one corner
source flow/setup.tcl

set ::clock_tree_built 1
set corner [lindex $corners 0]
set mode [env_or SIGNOFF_MODE func]
set facts_file $::env(SIGNOFF_FACTS)
set rows [env_or COMPARE_ROWS 20]
set tolerance [env_or COMPARE_TOLERANCE 1.0]
load_stage 6_final

# The mode's own constraints, with the parasitics read before and after them as sign-off reads them
read_spef -corner $corner $pnr_dir/$design.$corner.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $pnr_dir/$design.$corner.spef

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Flow: worst hold path of each endpoint, in ps
set flow {}
foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [plain [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {![dict exists $flow $pin] || $slack < [dict get $flow $pin]} {
    dict set flow $pin $slack
  }
}

# Sign-off: its timing facts give each hold endpoint's slack in ns, and which are output ports
set signoff {}
set output_ports {}
set facts [open $facts_file]
foreach line [split [read $facts] "\n"] {
  set fields [split $line "\t"]
  if {[lrange $fields 0 1] ne {slack min}} {
    continue
  }
  set pin [lindex $fields 5]
  set slack [expr {1000.0 * [lindex $fields 4]}]
  if {![dict exists $signoff $pin] || $slack < [dict get $signoff $pin]} {
    dict set signoff $pin $slack
  }
  if {[lindex $fields 2] eq "output hold"} {
    dict set output_ports $pin 1
  }
}
close $facts
if {[dict size $signoff] == 0} {
  error "hold_compare: no hold endpoint in $facts_file"
}

# Endpoints that only one side times are counted, not compared
set matched {}
set only_signoff 0
dict for {pin slack} $signoff {
  if {[dict exists $flow $pin]} {
    lappend matched [list $pin [dict get $flow $pin] $slack]
  } else {
    incr only_signoff
  }
}
set only_flow [expr {[dict size $flow] - [llength $matched]}]
if {[llength $matched] == 0} {
  error "hold_compare: no endpoint of $facts_file is timed in the flow"
}

# The two timers count an output delay from different clock arrivals at its reference register, so
# output ports are summed up apart
set largest {inner 0.0 port 0.0}
set counts {inner 0 port 0}
foreach item $matched {
  set kind [expr {[dict exists $output_ports [lindex $item 0]] ? "port" : "inner"}]
  dict incr counts $kind
  dict set largest $kind [expr {max([dict get $largest $kind], abs([lindex $item 1] - [lindex $item 2]))}]
}

set report_file $pnr_dir/reports/hold_compare_${mode}_$corner.txt
set report [open $report_file w]
puts $report "hold at $corner in $mode: flow's parasitics and timing against $facts_file (ps)"
puts $report [format "%-48s %8s %8s %8s" endpoint flow signoff difference]
set worst {}
foreach item [lrange [lsort -real -index 2 $matched] 0 [expr {$rows - 1}]] {
  lassign $item pin flow_slack signoff_slack
  set difference [expr {$flow_slack - $signoff_slack}]
  lappend worst [expr {abs($difference)}]
  puts $report [format "%-48s %8.2f %8.2f %+8.2f" $pin $flow_slack $signoff_slack $difference]
}
set worst_difference [tcl::mathfunc::max {*}$worst]
puts $report [format "largest difference: %.2f ps over these %d, %.2f ps over all %d register and macro pins,\
  %.2f ps over %d output ports" $worst_difference [llength $worst] [dict get $largest inner] [dict get $counts inner] \
  [dict get $largest port] [dict get $counts port]]
puts $report "endpoints timed by sign-off only: $only_signoff, by the flow only: $only_flow"
close $report
puts [read [open $report_file]]

if {$worst_difference > $tolerance} {
  error [format "hold_compare: the flow and sign-off differ by %.2f ps at the worst endpoints (tolerance %.1f ps)" \
    $worst_difference $tolerance]
}
