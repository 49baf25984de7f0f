# Clock trees for clk and rng_clk, macros hung on the register tree, then timing repair
source flow/setup.tcl
source flow/scan.tcl

load_stage 3_place
load_constraints

# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers, so each macro's clock gate is taken off the net here and put back on a leaf below.
set macro_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "cts: no clock gate drives the clock of [$inst getName]"
  }
  set iterm [$gate findITerm CLK]
  lappend macro_clocks $inst $gate [$iterm getNet]
  $iterm disconnect
}

# The tree builder gave some leaf buffers to spare flops alone, so the spare flops come off the
# clock here and go onto registers' leaf nets once the tree is built. A spare flop takes the leaf
# of an ungated register within reach. A farther one takes the leaf of its scan neighbour, the
# nearest register on clk, behind that register's clock gate: a long wire to an ungated leaf made
# it late (404 ps against the 380 ps target) and moved a port register off the mean, and a tree
# sink of its own got a leaf buffer shared only with other spare flops.
set spare_flops {}
set core_flops {}
foreach inst [scan_flops] {
  set root [clock_root $inst]
  if {[spare_flop $inst]} {
    if {$root ne "clk"} {
      error "cts: spare flop [$inst getName] is not on clk"
    }
    lappend spare_flops $inst
  } elseif {$root eq "clk"} {
    lappend core_flops $inst
  }
}
set spare_leaf_hosts {}
set spare_gated 0
foreach ungated_host [spare_hosts $spare_flops [ungated_flops [scan_flops] clk]] \
        neighbour_host [spare_hosts $spare_flops $core_flops] {
  lassign $ungated_host spare register distance
  [$spare findITerm CLK] disconnect
  if {$distance <= [dbu $spare_clock_reach]} {
    lappend spare_leaf_hosts $ungated_host
  } else {
    lappend spare_leaf_hosts $neighbour_host
    incr spare_gated
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  {*}[tool_options cts]

# Clock net that a leaf net hangs from, through the tree's buffers
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Leaf buffers of the register tree: tree buffers that drive flop clock pins
set leaves {}
foreach inst [[block] getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] || [spare_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] [list $driver [[tree_root $net] getName]]
    }
  }
}

# The macros' clock gates are fed from the tree the set number of levels above the leaf buffer
# nearest each macro. The gates that share a feed hang on one buffer of their own, which stands
# beside the tree buffer whose input it shares, and each gate stands beside that buffer and drives
# the wire to its macro. Hung straight on the tree, ten gates and their wires slowed one tree net
# so much that the registers behind it arrived 47 ps after the mean. Fed at the leaves' level,
# the macros were clocked up to 60 ps after the registers that drive them at SS, and with the
# macros' 50 ps hold time every write data pin needed two or three hold cells.
set macro_buffers {}
foreach {inst gate net} $macro_clocks {
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance 1e12
  dict for {name leaf} $leaves {
    lassign $leaf buffer root
    if {$root ne [$net getName]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "cts: no register leaf under [$net getName] for [$inst getName], kept on its net"
    [$gate findITerm CLK] connect $net
    continue
  }
  set feed [[$best findITerm A] getNet]
  set beside $best
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    set beside $driver
  }
  if {![dict exists $macro_buffers [$feed getName]]} {
    set count [dict size $macro_buffers]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_root_buffer] clkbuf_macro_$count]
    set buffer_net [odb::dbNet_create [block] clknet_macro_$count]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation {*}[$beside getLocation]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers [$feed getName] [list $buffer $buffer_net]
  }
  lassign [dict get $macro_buffers [$feed getName]] buffer buffer_net
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
  [$gate findITerm CLK] connect $buffer_net
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s gated by %s on %s, fed from %s beside %s" [$inst getName] [$gate getName] \
    [$buffer getName] [$feed getName] [$beside getName]]
}
detailed_placement

# Spare flops onto their hosts' leaf nets
set farthest 0
set leaf_nets {}
foreach host $spare_leaf_hosts {
  lassign $host spare register distance
  set net [[$register findITerm CLK] getNet]
  [$spare findITerm CLK] connect $net
  dict incr leaf_nets [$net getName]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "cts: %d spare flops on %d register leaves, the farthest %.1f um from its register; %d behind their neighbour's clock gate" \
  [llength $spare_leaf_hosts] [dict size $leaf_nets] [um $farthest] $spare_gated]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# The chains are cut again along the leaves of the tree. Flops on one leaf follow each other,
# and within a chain the leaves run from the latest clock arrival to the earliest.
scan_stitch leaf_order arrival_order
estimate_parasitics -placement

# Spare flops are left free until the tree holds them, since the tree builder stops on a
# dont_touch sink
foreach inst [[block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
report_clock_latency -corner [lindex $corners 0]
report_clock_skew -corner [lindex $corners 0]

# Port budgets hold only if every port register lies within 30 ps of the mean arrival. A port
# register further out than the set offset moves to the nearest leaf in reach, under the same
# clock net so that it stays behind the same clock gate, whose arrival lies within the window of
# the mean.
foreach clock {clk rng_clk} {
  set arrivals [register_arrivals $clock]
  set mean [mean [dict values $arrivals]]
  foreach register [port_registers] {
    if {![dict exists $arrivals $register]} {
      continue
    }
    set offset [expr {[dict get $arrivals $register] - $mean}]
    if {abs($offset) <= $port_register_offset} {
      continue
    }
    set inst [[block] findInst $register]
    set clock_pin [$inst findITerm CLK]
    set root [[tree_root [$clock_pin getNet]] getName]
    lassign [$inst getLocation] register_x register_y
    set best ""
    set best_distance [dbu $port_leaf_reach]
    dict for {name leaf} $leaves {
      lassign $leaf buffer leaf_root
      if {$leaf_root ne $root} {
        continue
      }
      if {abs([get_property [get_pins $name/Y] arrival_max_rise] - $mean) > $port_leaf_window} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "cts: %s %+.1f ps from the mean, no leaf in reach" $register $offset]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    puts [format "cts: %s %+.1f ps from the mean, moved to %s, %.1f um away" \
      $register $offset [$best getName] [um $best_distance]]
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_targets clk

# Hold is repaired only once the routes are known: with the placement's wire estimate a
# macro's clock wire read 45 ps where the routed one gives 20, and hold repair here padded
# every macro input for the difference.
repair_setup
cap_slvt
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_clock_targets clk
report_clock_targets rng_clk
report_worst_slack -max
report_worst_slack -min
report_tns
report_slvt

save_stage 4_cts
write_logic_netlist $pnr_dir/4_cts_logic.v
