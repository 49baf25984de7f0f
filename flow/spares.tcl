# Spare cell islands, placed and fixed after the first placement

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::vt_base]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# Mean place of the cells whose names match any of the patterns
proc spare_centroid {patterns} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $patterns"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# Spans in each row that a fixed cell, a macro halo, a placement blockage or an island holds
proc spare_obstacles {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    set box [$inst getBBox]
    set grow_x 0
    set grow_y 0
    if {[[$inst getMaster] isBlock]} {
      set grow_x [dbu $::macro_halo_x]
      set grow_y [dbu $::macro_halo_y]
    }
    lappend boxes [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
      [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_span_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# The legal island site nearest to a target, searched over rows and sites within the search radius
proc spare_site {target_x target_y width} {
  set best ""
  set best_cost 0
  set radius [dbu $::spare_search]
  set window_x0 [expr {$target_x - $radius - $width}]
  set window_x1 [expr {$target_x + $radius + $width}]
  set window_y0 [expr {$target_y - $radius - [dbu 1]}]
  set window_y1 [expr {$target_y + $radius + [dbu 1]}]
  set nearby {}
  foreach box $::spare_taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $window_x1 && $bx1 > $window_x0 && $by0 < $window_y1 && $by1 > $window_y0} {
      lappend nearby $box
    }
  }
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $radius} {
      continue
    }
    set step [[$row getSite] getWidth]
    set x_min [$box xMin]
    set x_max [expr {[$box xMax] - $width}]
    set x [expr {$x_min + round(double($target_x - $x_min) / $step) * $step}]
    for {set offset 0} {$offset <= $radius} {incr offset $step} {
      foreach candidate [list [expr {$x - $offset}] [expr {$x + $offset}]] {
        if {$candidate < $x_min || $candidate > $x_max} {
          continue
        }
        set cost [expr {$dy + abs($candidate - $target_x)}]
        if {$best ne "" && $cost >= $best_cost} {
          continue
        }
        if {[spare_span_free $nearby $candidate $y [expr {$candidate + $width}] [$box yMax]]} {
          set best [list $candidate $y [$row getOrient]]
          set best_cost $cost
        }
      }
      if {$best ne "" && $offset > $best_cost} {
        break
      }
    }
  }
  return $best
}

proc spare_island_width {} {
  set width [[spare_master $::spare_tie] getWidth]
  foreach {kind cell} $::spare_kinds {
    incr width [[spare_master $cell] getWidth]
  }
  return $width
}

proc spare_island {index target_x target_y group spacing} {
  set width [spare_island_width]
  set site [spare_site $target_x $target_y $width]
  if {$site eq ""} {
    return 0
  }
  lassign $site x y orient

  # A grid point moved off a macro may land beside an island that is already there
  if {$group eq "grid"} {
    foreach island $::spare_islands {
      lassign $island other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) < $spacing} {
        return 0
      }
    }
  }
  lappend ::spare_islands [list $x $y]

  set tie [odb::dbInst_create [block] [spare_master $::spare_tie] spare_${index}_tie]
  set tie_net [odb::dbNet_create [block] spare_${index}_tie_net]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind cell} $::spare_kinds {
    set inst [odb::dbInst_create [block] [spare_master $cell] spare_${index}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK { $iterm connect $::spare_clock }
        SE { $iterm connect $::spare_scan_en }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
    lappend cells $inst
  }

  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr x [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  lappend ::spare_taken [list [lindex $site 0] $y $x [expr {$y + [[$tie getMaster] getHeight]}]]
  return 1
}

# Islands at both ends of every pin channel and beside the lookup queue's pins, on a regular
# grid over the core, then extra islands around the units that fixes are most likely to touch.
# A grid point on a macro or a blockage moves to the nearest free site within the search radius,
# unless an island stands closer than the spacing, or is dropped.
proc place_spares {channels} {
  set core [[block] getCoreArea]
  set ::spare_clock [port_net clk]
  set ::spare_scan_en [port_net scan_en]
  set ::spare_taken [spare_obstacles]
  set targets {}

  # Macro data pins line the pin channels, up to 42 um deep, and the read data pins lie at the far
  # end, out of reach from the logic band. Each channel gets an island centred on it at the core's
  # edge and another at its mouth, since the middle pins are out of reach from either end alone.
  # These go first, so that a grid point moved next to one gives way.
  set half_width [expr {[spare_island_width] / 2}]
  set halo [dbu $::macro_halo_y]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  foreach channel $channels {
    lassign $channel x0 x1
    set x [expr {[dbu [expr {($x0 + $x1) / 2}]] - $half_width}]
    set ends 0
    foreach blockage [[block] getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] != [dbu $x0] || [$box xMax] != [dbu $x1]} {
        continue
      }
      if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
        lappend targets [list $x [$core yMin] channel_end]
        lappend targets [list $x [expr {[$box yMax] + $halo}] channel_mouth]
      } else {
        lappend targets [list $x [$core yMax] channel_end]
        lappend targets [list $x [expr {[$box yMin] - $halo - $row_height}] channel_mouth]
      }
      incr ends
    }
    if {$ends != 2} {
      error "spares: channel $x0 $x1 has $ends blockages, not one in each macro row"
    }
  }

  # The lookup queue's pins face east from the north-west corner. In the compact outline the
  # slot east of it is narrower than an island, so its island stands below the pin edge.
  set queue [[block] findInst $::lookup_queue.u_ram]
  if {$queue eq "NULL"} {
    error "spares: no macro in $::lookup_queue"
  }
  set box [$queue getBBox]
  set x [expr {[$box xMax] - $half_width}]
  lappend targets [list $x [expr {[$box yMin] - $halo - $row_height}] lookup_queue]

  set pitch [dbu $::spare_pitch]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      lappend targets [list $x $y grid]
    }
  }
  foreach {unit patterns count} $::spare_dense {
    lassign [spare_centroid $patterns] center_x center_y cells
    set spread [dbu $::spare_dense_spread]
    for {set k 0} {$k < $count} {incr k} {
      set angle [expr {2 * 3.14159265 * $k / $count}]
      lappend targets [list [expr {int($center_x + $spread * cos($angle))}] \
        [expr {int($center_y + $spread * sin($angle))}] $unit]
    }
    puts [format "spares: %s centre (%.1f, %.1f) from %d cells" $unit [um $center_x] [um $center_y] $cells]
  }

  set index 0
  set dropped 0
  set spacing [dbu $::spare_spacing]
  set ::spare_islands {}
  foreach target $targets {
    lassign $target x y group
    if {[spare_island $index $x $y $group $spacing]} {
      dict incr placed $group
      incr index
    } elseif {$group ne "grid"} {
      puts [format "spares: no free site for the %s island at (%.1f, %.1f)" $group [um $x] [um $y]]
    } else {
      incr dropped
    }
  }

  # Where the grid lost points to macros and the keep-out, logic of the first placement can lie
  # beyond the reach. An island goes at the logic cell farthest from every island until none is
  # beyond the reach less a margin, which the main placement may use up.
  # Cells that the first placement left on a macro, its halo or a blockage will move, so they count
  # only once placed
  set obstacles [spare_obstacles]
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[spare_span_free $obstacles $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
      lappend cells $x $y
    }
  }
  set limit [dbu [expr {$::spare_reach - $::spare_fill_margin}]]
  for {set round 0} {$round < $::spare_fill_limit} {incr round} {
    set centres {}
    foreach island $::spare_islands {
      lassign $island island_x island_y
      lappend centres [expr {$island_x + $half_width}] $island_y
    }
    set worst 0
    foreach {x y} $cells {
      set nearest -1
      foreach {island_x island_y} $centres {
        set distance [expr {abs($island_x - $x) + abs($island_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_x $x
        set worst_y $y
      }
    }
    if {$worst <= $limit} {
      break
    }
    if {![spare_island $index [expr {$worst_x - $half_width}] $worst_y fill $spacing]} {
      error [format "spares: no free site for an island near (%.1f, %.1f)" [um $worst_x] [um $worst_y]]
    }
    dict incr placed fill
    incr index
  }
  puts [format "spares: farthest logic cell of the first placement %.1f um from an island" [um $worst]]
  puts "spares: $index islands of [expr {[llength $::spare_kinds] / 2}] cells and a tie cell, $dropped grid points dropped"
  dict for {group count} $placed {
    puts "spares: $group $count"
  }
}
