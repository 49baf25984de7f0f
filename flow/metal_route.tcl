# Metal-only revision: apply the netlist edit to the base and route the nets it touched, with every
# other net held as fixed metal
source flow/setup.tcl

set base_def [env_or METAL_BASE_DEF build/pnr/6_final.def]
set edit_file $::env(METAL_EDIT)
set eco_top_layer [env_or METAL_TOP_LAYER M4]
set route_top_layer [env_or METAL_ROUTE_LAYER M4]
set eco_bottom_layer [lindex [split $signal_layers -] 0]

# The base is read from its DEF, because turning nets special is known to crash the router on a
# database read from the .odb.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $base_def
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]
if {[[$tech findLayer $route_top_layer] getRoutingLevel] > $top_level} {
  puts "metal: the route's top layer $route_top_layer lies above the revision's $eco_top_layer"
  exit 1
}
set instance_count [llength [[block] getInsts]]

# Edit commands
# Each net that an edit command reaches keeps its connections as they were in the base; the touched
# nets are those whose connections differ once the whole edit has run.
set reached {}

proc edit_error {message} {
  puts "metal: $message"
  exit 1
}

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc reach {net} {
  if {![dict exists $::reached [$net getName]]} {
    dict set ::reached [$net getName] [connections $net]
  }
}

proc find_iterm {inst_name pin_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    edit_error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    edit_error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

proc metal_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    edit_error "net $name exists"
  }
  reach [odb::dbNet_create [block] $name]
}

proc metal_disconnect {inst_name pin_name} {
  set iterm [find_iterm $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    reach $net
    $iterm disconnect
  }
}

proc metal_connect {inst_name pin_name net_name} {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    edit_error "no net $net_name"
  }
  metal_disconnect $inst_name $pin_name
  reach $net
  [find_iterm $inst_name $pin_name] connect $net
}

source $edit_file
if {[llength [[block] getInsts]] != $instance_count} {
  edit_error "the edit changed the instance count"
}
set touched {}
dict for {name pins} $reached {
  if {[connections [[block] findNet $name]] ne $pins} {
    lappend touched $name
  }
}

# Touched nets
# A touched net loses its wires, so one that the base routes above the top layer would change
# those masks. Such an edit is refused.
set touched_nets {}
set refused 0
foreach name [lsort $touched] {
  set net [[block] findNet $name]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    puts "metal: $name is not a signal net"
    incr refused
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > $top_level} {
        puts "metal: $name is routed above $eco_top_layer in the base"
        incr refused
        break
      }
    }
    odb::dbWire_destroy $wire
  }
  lappend touched_nets $net
}
if {$refused} {
  edit_error "$refused touched nets refused"
}
puts "metal: [llength $touched_nets] touched nets: [lmap net $touched_nets {$net getName}]"
set touched_file [open $pnr_dir/metal_touched.txt w]
foreach net $touched_nets {
  puts $touched_file [$net getName]
}
close $touched_file
write_def $pnr_dir/metal_patched.def

# Hold every other net
# Each held net becomes special, with its wire copied shape for shape into special wiring, so that
# the router treats it as fixed metal and neither reroutes nor repairs it. Wire type FIXED and
# dont_touch are known not to stop the router from moving neighbours.
set held 0
set unrouted {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || $net in $touched_nets} {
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
  edit_error "nets without wires in the base: [lrange $unrouted 0 19]"
}

# Route the touched nets
# The flow's layer adjustments are left out: the global routes only guide the few touched nets, and
# the detailed router sees the held metal as it is.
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
