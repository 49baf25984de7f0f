# Scan insertion on the database: flop swap after the floorplan, stitching after the first placement

proc sync_first_stage {inst} {
  regexp $::sync_first_stage [$inst getName]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Swap every DFFHQN for the SDFH of the same drive. Both have only QN and SDFH gives
# QN = !(SE ? SI : D), so the function is unchanged with SE low. The odb cannot swap
# masters with different pins, so each flop is made again under its own name.
proc scan_swap {} {
  set db [ord::get_db]
  set block [block]
  set scan_en [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master -> base vt]} {
      continue
    }
    if {[sync_first_stage $inst]} {
      lappend kept [$inst getName]
      continue
    }
    set scan_master [$db findMaster [dict get $::scan_flop_map $base]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
  foreach name $kept {
    puts "scan: kept $name"
  }

  # Clock gates must already take scan_en as test enable
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [iterm_net $inst SE] ne $scan_en} {
      puts "scan: clock gate [$inst getName] has SE on [[iterm_net $inst SE] getName]"
      incr loose
    }
  }
  if {$loose > 0} {
    error "scan: $loose clock gates without scan_en on SE"
  }
}

# Clock domain of a flop: the port that its clock pin traces back to, through
# buffers, inverters and clock gates
proc clock_root {inst} {
  set net [iterm_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [iterm_net $driver CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [iterm_net $driver A]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops along a serpentine of horizontal bands, so that each link is short
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [um [$box xMin]]
    set band [expr {int([um [$box yMin]] / $::scan_band)}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops of one leaf net follow each other, leaves in serpentine order of their first flop
proc leaf_order {flops} {
  set leaves {}
  foreach flop [serpentine $flops] {
    dict lappend leaves [[iterm_net $flop CLK] getName] $flop
  }
  set heads {}
  dict for {leaf members} $leaves {
    lappend heads [lindex $members 0]
  }
  set ordered {}
  foreach head [serpentine $heads] {
    lappend ordered {*}[dict get $leaves [[iterm_net $head CLK] getName]]
  }
  return $ordered
}

# Within one chain, leaves from the latest clock arrival to the earliest, each leaf's flops in the
# order given. A link then never launches from a leaf that is clocked ahead of the leaf it feeds,
# so shift paths need no hold delay beyond what a link inside one leaf needs.
proc arrival_order {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[iterm_net $flop CLK] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set arrival [get_property [get_pins [[lindex $members 0] getName]/CLK] arrival_max_rise]
    lappend keyed [list $arrival $members]
  }
  set ordered {}
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered {*}[lindex $item 1]
  }
  return $ordered
}

# Net that a chain starts from: the scan input port's net, or the output of its port buffer
proc chain_head {port} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [iterm_net $inst Y]
    }
  }
  return $net
}

# The RTL ties the scan outputs low through a buffer or a tie cell, and placement puts a port
# buffer there. Hang the port, or the buffer in front of it, on the chain's last flop.
proc connect_scan_out {port net} {
  set bterm [[block] findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set previous [$input getNet]
    $input disconnect
    $input connect $net
    return $previous
  }
  $bterm disconnect
  $bterm connect $net
  return $old
}

# Remove buffers, inverters and tie cells left driving nothing, and their nets
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

proc stitch_chain {flops scan_in scan_out} {
  set previous [chain_head $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [iterm_net $flop QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  return [connect_scan_out $scan_out $previous]
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Stitch all chains anew in the order that the given proc sets: eight core chains of equal
# length over clk, one ring chain over rng_clk. A second proc may reorder each chain's flops.
proc scan_stitch {order {chain_order ""}} {
  set core {}
  set ring {}
  set loose {}
  foreach flop [scan_flops] {
    set root [clock_root $flop]
    switch -- $root {
      clk { lappend core $flop }
      rng_clk { lappend ring $flop }
      default { error "scan: [$flop getName] has no clock from a port" }
    }
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend loose [[$si getNet] getName]
      $si disconnect
    }
  }

  set core [$order $core]
  set chains $::scan_chains
  set total [llength $core]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set chain [lrange $core $first $last]
    if {$chain_order ne ""} {
      set chain [$chain_order $chain]
    }
    lappend loose [net_name [stitch_chain $chain "scan_in\[$k\]" "scan_out\[$k\]"]]
    lappend lengths [expr {$last - $first + 1}]
  }
  set ring [$order $ring]
  if {$chain_order ne ""} {
    set ring [$chain_order $ring]
  }
  lappend loose [net_name [stitch_chain $ring rng_scan_in rng_scan_out]]
  puts "scan: core chains [join $lengths { }], ring chain [llength $ring]"

  foreach name [lsort -unique $loose] {
    if {$name ne ""} {
      remove_dangling [[block] findNet $name]
    }
  }
}
