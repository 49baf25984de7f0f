# Metal-only revision: route the new nets and the taps, with every other net held as fixed metal
source flow/setup.tcl

set route_top_layer [env_or METAL_ROUTE_LAYER M4]
set eco_bottom_layer [lindex [split $signal_layers -] 0]

# The DEF is read rather than the .odb, because turning nets special is known to crash the router on
# a database read from the .odb.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $pnr_dir/metal_route_in.def
set route_nets {}
foreach name [split [string trim [read [open $pnr_dir/metal_route.txt]]] "\n"] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    puts "metal: no net $name to route"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    puts "metal: $name is to be routed but has wires"
    exit 1
  }
  lappend route_nets $net
}

# Hold every other net
# Each held net becomes special, with its wire copied shape for shape into special wiring, so that
# the router treats it as fixed metal and neither reroutes nor repairs it. Wire type FIXED and
# dont_touch are known not to stop the router from moving neighbours.
set held 0
set unrouted {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || $net in $route_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "metal: $held nets held"
if {[llength $unrouted]} {
  puts "metal: nets without wires: [lrange $unrouted 0 19]"
  exit 1
}

# Route
# The flow's layer adjustments are left out: the global routes only guide the few nets, and the
# detailed router sees the held metal as it is. A tap's port is a kept wire of its net, so the
# tap's route lands on that wire.
#
# New wires stay on M4 and below, even where the revision may change higher masks, because the kit's
# deck has rules there that the technology LEF lacks: a via onto a bare M6 pad breaks V5.M6.AUX.2.
# M4 itself can't be left out, since the macros' data pins are on it. Its corner spacing, which the
# router meets by patching a wire end 1 nm past a neighbour's end on the next track, can still break
# the deck's parallel run length (M4.S.5).
set_routing_layers -signal $eco_bottom_layer-$route_top_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $pnr_dir/reports/metal_drc.rpt -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
write_def $pnr_dir/metal_routed.def
