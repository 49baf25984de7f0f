# Timing repair of the functional ECO on its extracted routes, in the cone alone
source flow/setup.tcl

# The router may still move wires of the cone's nets to make way for others after this stage, so
# the cone's setup is repaired with a margin, as far as the cone's own cells and nets allow
set eco_setup_margin 40

set ::clock_tree_built 1
load_stage 5_eco_edit
load_constraints
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_eco_edit.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max
report_worst_slack -min

# The edit stage's cells and nets; all else stays as released
set cone_cells {}
set cone_nets {}
set cone [open $pnr_dir/eco_cone.txt]
foreach line [split [read $cone] "\n"] {
  lassign $line kind name
  switch -- $kind {
    cell { dict set cone_cells $name 1 }
    net { dict set cone_nets $name 1 }
  }
}
close $cone

set kept_cells {}
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $cone_cells [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend kept_cells [get_cells [$inst getName]]
  }
}
set kept_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $cone_nets [$net getName]]} {
    lappend kept_nets [get_nets [$net getName]]
  }
}
puts "eco repair: [dict size $cone_cells] cells and [dict size $cone_nets] nets in the cone"

remove_fillers

# Cells outside the cone stay locked through repair and placement, since repair may legalize what
# it resizes and push a neighbour aside
set locked {}
foreach inst [[block] getInsts] {
  if {![dict exists $cone_cells [$inst getName]] && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict set locked [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set_dont_touch $kept_nets
set_dont_touch $kept_cells
repair_design
set_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_repair]
unset_dont_touch $kept_nets
unset_dont_touch $kept_cells

# New cells, and cells of the cone that repair resized, whose pins may have moved
set added {}
set resized 0
foreach inst [[block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr resized
  }
}
puts "eco repair: [expr {[llength $added] - $resized}] cells added, $resized resized"

detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $locked [$inst getName]]} {
    $inst setPlacementStatus [dict get $locked [$inst getName]]
  }
}

set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco repair: [llength $touched] nets to route again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose
if {[llength $touched]} {
  detailed_route -output_drc $pnr_dir/reports/eco_repair_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}

save_stage 5_eco
