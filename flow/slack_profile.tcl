# Setup slack profile of one stage at SS, by unit: a histogram of endpoint slack and each unit's worst
# path, stage by stage. PROFILE_STAGE names the database in PNR_DIR; PROFILE_SPEF, where given, holds
# its extracted parasitics, else they are estimated from the placement or the global routes
# (PROFILE_PARASITICS = placement or global_routing). SDC_FILE gives the grade.
source flow/setup.tcl

set stage $::env(PROFILE_STAGE)
set spef [env_or PROFILE_SPEF ""]
set estimate [env_or PROFILE_PARASITICS placement]
set out [env_or PROFILE_OUT $pnr_dir/reports/slack_profile_$stage.txt]
set corner [lindex $corners 0]

if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$spef ne ""} {
  read_spef -corner $corner $spef
  load_constraints
  read_spef -corner $corner $spef
} else {
  load_constraints
  if {$estimate eq "global_routing"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
  }
  estimate_parasitics -$estimate
}
set_case_analysis 0 [get_ports scan_en]

# A what-if on the macros' timing: their cell delays late by this factor in place of the SDC's 1.10
set macro_derate [env_or PROFILE_MACRO_DERATE ""]
if {$macro_derate ne ""} {
  set_timing_derate -cell_delay -late $macro_derate [get_lib_cells */fakeram*]
}

# Units by the endpoint's register or port name
set unit_rules {
  aes_round   {^u_cipher\.unit\[[0-9]\]\.u_aes\.(state|slot0|slot1)}
  aes_key     {^u_cipher\.unit\[[0-9]\]\.u_aes\.key_}
  aes_control {^u_cipher\.unit\[[0-9]\]\.u_aes\.}
  sequencer   {^u_cipher\.}
  ghash       {^u_tag\.u_ghash\.}
  tag_pack    {^u_tag\.u_pack\.}
  tag_insert  {^u_tag\.}
  stitcher    {^u_stitcher\.}
  lookup      {^u_cache\.}
  walker      {^u_walker\.}
  ring        {^u_ring\.}
}
set bins {-1e9 -60 -40 -20 0 20 40 60 100 1e9}

proc unit_of {name} {
  if {![string match *.* $name] && ![string match */* $name]} {
    return ports
  }
  set name [string map {\\ ""} $name]
  if {[string match *.u_icg/ENA $name]} {
    return gate_enables
  }
  foreach {unit pattern} $::unit_rules {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

set units {}
set worst {}
set histogram {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e6} {
    continue
  }
  set name [get_full_name $pin]

  # The adders' carry outputs that synthesis leaves unloaded end no path
  if {[get_property $pin direction] eq "output" && [string match */* $name]} {
    continue
  }
  set unit [unit_of $name]
  if {[string match *fakeram* [get_property [get_cells -quiet -of_objects $pin] ref_name]]} {
    set unit macro_inputs
  }
  if {$unit ni $units} {
    lappend units $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    if {$slack < [lindex $bins [expr {$i + 1}]]} {
      dict incr histogram "$unit,$i"
      break
    }
  }
}

set file [open $out w]
puts $file "setup slack at $corner, stage $stage, constraints $sdc_file, parasitics [expr {$spef ne "" ? $spef : $estimate}][expr {$macro_derate ne "" ? ", macro delays late x$macro_derate" : ""}]"
puts $file "endpoints by unit and slack (ps); the bins are -60 -40 -20 0 20 40 60 100"
set header [format "%-13s" unit]
for {set i 0} {$i < [llength $bins] - 1} {incr i} {
  set low [lindex $bins $i]
  append header [format " %7s" [expr {$low < -1e8 ? "<-60" : "[expr {int($low)}].."}]]
}
puts $file "$header   worst (ps)  endpoint"
foreach unit [lsort $units] {
  set line [format "%-13s" $unit]
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    set count 0
    if {[dict exists $histogram "$unit,$i"]} {
      set count [dict get $histogram "$unit,$i"]
    }
    append line [format " %7d" $count]
  }
  lassign [dict get $worst $unit] slack name
  puts $file [format "%s   %8.1f  %s" $line $slack $name]
}
close $file

# Each unit's worst path, stage by stage
foreach unit [lsort $units] {
  lassign [dict get $worst $unit] slack name
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $out
}
report_worst_slack -max
report_tns
puts "slack profile written to $out"
