# Functional ECO of release 1.2 on release 1.1's final database. The netlist edit comes from
# scripts/netlist_patch.py; every released cell stays where it is.
source flow/setup.tcl

set ::clock_tree_built 1
set start_db [env_or ECO_START build/pnr/6_final.odb]
set start_spef [env_or ECO_START_SPEF build/pnr/6_final.spef]
set edit_file [env_or ECO_EDIT build/eco/netlist_edit.tcl]

read_db $start_db
load_constraints
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max
report_worst_slack -min

set released {}
foreach inst [[block] getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Objects of the edit
set touched {}
set added {}
set new_registers {}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return [$iterm getNet]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# An input port's logic hangs behind the port's own buffer, so new loads go there too
proc port_signal {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  return $net
}

proc tie_signal {value} {
  set name eco_tie_$value
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] $name]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::added $inst
  return $net
}

proc signal {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    pin { set net [pin_net [find_inst $name] $pin] }
    port { set net [port_signal $name] }
    const { set net [tie_signal $name] }
    net {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
      }
    }
    default { error "eco: unknown signal $reference" }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

# A new register is a scan flop on its sibling's leaf clock net and scan enable, and goes into
# the sibling's chain just ahead of it. The database keeps brackets in a flat name escaped, as
# the netlist reader made them; an unescaped one reads as a bus bit in the timer and the SPEF.
proc eco_register {name master sibling} {
  set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  set flop [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set near [find_inst $sibling]
  attach $flop CLK [pin_net $near CLK]
  attach $flop SE [pin_net $near SE]
  attach $flop SI [pin_net $near SI]
  set chain [odb::dbNet_create [block] eco_scan_[llength $::new_registers]]
  attach $flop QN $chain
  attach $near SI $chain
  lassign [$near getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend ::added $flop
  lappend ::new_registers $flop
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $name of $master"
  }
  foreach {pin reference} $pins {
    attach $inst $pin [signal $reference]
  }
  lappend ::added $inst
}

proc eco_connect {name pin reference} {
  attach [find_inst $name] $pin [signal $reference]
}

source $edit_file

puts "eco: [llength $new_registers] registers and [expr {[llength $added] - [llength $new_registers]}] cells added"

# New cells start at the middle of the released cells that they connect to, then legalize with
# every released cell locked
proc place_near_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  $inst setPlacementStatus PLACED
  return 1
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {$inst ni $new_registers} {
      place_near_neighbours $inst
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

proc keep_outside_cone {cone_nets} {
  set ::kept_nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && $net ni $cone_nets} {
      lappend ::kept_nets [get_nets [$net getName]]
    }
  }
  set ::kept_cells {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      lappend ::kept_cells [get_cells [$inst getName]]
    }
  }
  set_dont_touch $::kept_nets
  set_dont_touch $::kept_cells
}

proc release_outside_cone {} {
  unset_dont_touch $::kept_nets
  unset_dont_touch $::kept_cells
}

proc lock_released {} {
  foreach inst [[block] getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_released {} {
  foreach inst [[block] getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setPlacementStatus [dict get $::released [$inst getName]]
    }
  }
}

# Released cells stay locked through placement and repair, since repair may legalize what it
# resizes and push a neighbour aside
lock_released
detailed_placement

# Slew and load repair in the cone alone: every released cell and every net that the edit did not
# touch is kept as it is. Timing is repaired on the extracted routes in the next stage.
set cone_nets [lsort -unique $touched]
keep_outside_cone $cone_nets
estimate_parasitics -placement
repair_design
release_outside_cone

detailed_placement
unlock_released

# Wires go only on the nets whose pins changed: the edit's, and those of the repair's buffers
foreach inst [[block] getInsts] {
  if {![dict exists $released [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
set touched [lsort -unique $touched]
set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $pnr_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Chain lengths, traced from each scan input, for the scan shift check
proc next_flop {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $inst ni $seen} {
        lappend seen $inst
        lappend queue [pin_net $inst Y]
      }
    }
  }
  return NULL
}

proc chain_length {port} {
  set count 0
  set net [[[block] findBTerm $port] getNet]
  while {[set flop [next_flop $net]] ne "NULL"} {
    incr count
    set net [pin_net $flop QN]
  }
  return $count
}

set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend lengths [chain_length "scan_in\[$k\]"]
}
puts "scan: core chains [join $lengths { }], ring chain [chain_length rng_scan_in]"

# The cone, for the repair stage
set cone [open $pnr_dir/eco_cone.txt w]
foreach inst [[block] getInsts] {
  if {![dict exists $released [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    puts $cone [list cell [$inst getName]]
  }
}
foreach net $touched {
  puts $cone [list net [$net getName]]
}
close $cone

save_stage 5_eco_edit
