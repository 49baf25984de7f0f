# ECO on the routed database: a buffer of its own at every switching port that repair left bare,
# and hold repair on the extracted routes
source flow/setup.tcl

set ::clock_tree_built 1
load_stage 5_route

# The parasitics come before the constraints too, so that the port budgets count from the routed
# clock arrivals, as at sign-off
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_route.spef
}
load_constraints
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/5_route.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max
report_worst_slack -min
set routed {}
foreach inst [[block] getInsts] {
  dict set routed [$inst getName] 1
}

# Timing repair may hang logic straight on a port net, and sign-off wants a buffer between every
# port and the logic behind it. Clock ports are left to the tree.
set eco_buffer BUFx4_ASAP7_75t_L
set clock_ports {clk rng_clk}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set touched {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic_loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![is_buffer [$iterm getInst]]} {
      lappend logic_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $logic_loads] > 0} {
    puts "eco: [$bterm getName] feeds [llength $logic_loads] logic pins, buffered"
    insert_buffer -buffer_cell $eco_buffer -load_pins $logic_loads -buffer_name eco_port -net_name eco_port
    lappend touched $net
  } elseif {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && ![is_buffer $driver]} {
    puts "eco: [$bterm getName] driven by [[$driver getMaster] getName], buffered"
    insert_buffer -buffer_cell $eco_buffer -net [$net getName] -buffer_name eco_port -net_name eco_port
    lappend touched $net
  }
}
puts "eco: [llength $touched] ports buffered"

# Hold on the extracted routes; the nets of every new buffer are routed anew
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_repair]
foreach inst [[block] getInsts] {
  if {![dict exists $routed [$inst getName]] && ![string match eco_port* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets to route again"

# Only the new buffers move; the rest stays where the router saw it
set moved {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# The buffered nets are routed anew
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $pnr_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

save_stage 5_eco
