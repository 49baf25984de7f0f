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
# buffers, inverters and, unless gates is 0, clock gates
proc clock_root {inst {gates 1}} {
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
    if {[string match ICG* $master] && $gates} {
      set net [iterm_net $driver CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [iterm_net $driver A]
    } else {
      return ""
    }
  }
  return ""
}

proc spare_flop {inst} {
  string match spare_*_flop [$inst getName]
}

# Scan flops on a port's clock with no clock gate on the way, the spare flops left out
proc ungated_flops {flops port} {
  set ungated {}
  foreach flop $flops {
    if {![spare_flop $flop] && [clock_root $flop 0] eq $port} {
      lappend ungated $flop
    }
  }
  return $ungated
}

proc flop_distance {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  expr {abs($to_x - $from_x) + abs($to_y - $from_y)}
}

# Nearest register to each spare flop, by location: a list of spare, register and distance
proc spare_hosts {spares registers} {
  set places {}
  foreach register $registers {
    lappend places $register {*}[$register getLocation]
  }
  set hosts {}
  foreach spare $spares {
    lassign [$spare getLocation] x y
    set best ""
    set best_distance 0
    foreach {register register_x register_y} $places {
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan: no register for [$spare getName]"
    }
    lappend hosts [list $spare $best $best_distance]
  }
  return $hosts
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
# The spare flops are left out of the ordering, and each follows its nearest register on clk,
# gated or not, since every clock gate is open in shift. Ordered with the rest, they made hops of
# 200 um, and after the nearest ungated register up to 100 um, since few registers are ungated.
proc scan_stitch {order {chain_order ""}} {
  set core {}
  set ring {}
  set spares {}
  set loose {}
  foreach flop [scan_flops] {
    set root [clock_root $flop]
    if {[spare_flop $flop]} {
      if {$root ne "clk"} {
        error "scan: spare flop [$flop getName] is not on clk"
      }
      lappend spares $flop
    } else {
      switch -- $root {
        clk { lappend core $flop }
        rng_clk { lappend ring $flop }
        default { error "scan: [$flop getName] has no clock from a port" }
      }
    }
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend loose [[$si getNet] getName]
      $si disconnect
    }
  }

  set guests {}
  set farthest 0
  foreach host [spare_hosts $spares $core] {
    lassign $host spare register distance
    dict lappend guests [$register getName] $spare
    set farthest [expr {max($farthest, $distance)}]
  }

  # Spares that share a register follow it each to the nearest of the rest
  dict for {name members} $guests {
    set path {}
    set current [[block] findInst $name]
    while {[llength $members] > 0} {
      set best 0
      set best_distance [flop_distance $current [lindex $members 0]]
      for {set i 1} {$i < [llength $members]} {incr i} {
        set distance [flop_distance $current [lindex $members $i]]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set current [lindex $members $best]
      lappend path $current
      set members [lreplace $members $best $best]
    }
    dict set guests $name $path
  }

  # Chains are cut by length with each spare counted beside its register
  set core [$order $core]
  set chains $::scan_chains
  set total [expr {[llength $core] + [llength $spares]}]
  set next 0
  set stitched 0
  set lengths {}
  set longest 0
  set longest_name ""
  set added 0
  for {set k 0} {$k < $chains} {incr k} {
    set goal [expr {($k + 1) * $total / $chains}]
    set chain {}
    set weight 0
    while {$next < [llength $core] && ($stitched + $weight < $goal || $k == $chains - 1)} {
      set flop [lindex $core $next]
      lappend chain $flop
      incr weight
      if {[dict exists $guests [$flop getName]]} {
        incr weight [llength [dict get $guests [$flop getName]]]
      }
      incr next
    }
    incr stitched $weight
    if {$chain_order ne ""} {
      set chain [$chain_order $chain]
    }
    set linked {}
    foreach flop $chain {
      lappend linked $flop
      if {[dict exists $guests [$flop getName]]} {
        lappend linked {*}[dict get $guests [$flop getName]]
      }
    }

    # Longest link at a spare flop, and the most that a run of spares adds to the chain
    set run 0
    for {set i 1} {$i < [llength $linked]} {incr i} {
      set from [lindex $linked [expr {$i - 1}]]
      set to [lindex $linked $i]
      if {![spare_flop $from] && ![spare_flop $to]} {
        continue
      }
      set hop [flop_distance $from $to]
      if {$hop > $longest} {
        set longest $hop
        set longest_name "[$from getName] to [$to getName]"
      }
      if {![spare_flop $from]} {
        set run_start $from
        set run 0
      }
      incr run $hop
      if {![spare_flop $to]} {
        set added [expr {max($added, $run - [flop_distance $run_start $to])}]
      } elseif {$i == [llength $linked] - 1} {
        set added [expr {max($added, $run)}]
      }
    }

    lappend loose [net_name [stitch_chain $linked "scan_in\[$k\]" "scan_out\[$k\]"]]
    lappend lengths [llength $linked]
  }
  set ring [$order $ring]
  if {$chain_order ne ""} {
    set ring [$chain_order $ring]
  }
  lappend loose [net_name [stitch_chain $ring rng_scan_in rng_scan_out]]
  puts "scan: core chains [join $lengths { }], ring chain [llength $ring]"
  if {[llength $spares] > 0} {
    puts [format "scan: %d spare flops, each after its nearest register on clk, at most %.1f um away" \
      [llength $spares] [um $farthest]]
    puts [format "scan: longest link at a spare flop %.1f um (%s), spares add at most %.1f um to a chain" \
      [um $longest] $longest_name [um $added]]
  }

  foreach name [lsort -unique $loose] {
    if {$name ne ""} {
      remove_dangling [[block] findNet $name]
    }
  }
}
