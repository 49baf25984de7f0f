# Floorplan: outline, macro rows, tag cluster, monitor keep-out, taps and the scan flop swap
source flow/setup.tcl
source flow/scan.tcl

load_stage ""
load_constraints

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set site [[lindex [[block] getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Macros, by the wrapper instance that holds each one
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wrapper [regsub {\.u_ram$} [$inst getName] ""]
    dict set macros $wrapper $inst
  }
}
foreach wrapper [concat $north_row $south_row $tag_cluster [list $lookup_queue]] {
  if {![dict exists $macros $wrapper]} {
    error "floorplan: no macro in $wrapper"
  }
}
if {[dict size $macros] != 21} {
  error "floorplan: [dict size $macros] macros, 21 planned"
}

proc macro_size {wrapper} {
  set master [[dict get $::macros $wrapper] getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# Macro pins land on M4 tracks: y is moved to the nearest such place below (down) or above (up)
set m4_tracks [[block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [lrange [$m4_tracks getGridY] 0 1] track_y0 track_y1
set track_pitch [expr {$track_y1 - $track_y0}]

proc put_macro {wrapper x y orient direction} {
  set inst [dict get $::macros $wrapper]
  set master [$inst getMaster]
  set pin_box [[[$master findMTerm clk] getMPins] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set steps [expr {double([dbu $y] + $pin_y - $::track_y0) / $::track_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  set y_dbu [expr {$::track_y0 - $pin_y + int($steps) * $::track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x [um $y_dbu]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Two rows of eight, each four mirrored pairs. Within a pair the pin edges face each other
# across the channel, and neighbouring pairs stand back to back.
lassign [macro_size [lindex $north_row 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $macro_channel}]
set row_width [expr {4 * $pair_width + 3 * $macro_back_gap}]
set row_x0 [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $site_width]
set row_x1 [expr {$row_x0 + $row_width}]
set channels {}
for {set slot 0} {$slot < 8} {incr slot} {
  set pair [expr {$slot / 2}]
  set side [expr {$slot % 2}]
  set x [expr {$row_x0 + $pair * ($pair_width + $macro_back_gap) + $side * ($bank_width + $macro_channel)}]
  put_macro [lindex $north_row $slot] $x [expr {$core_y1 - $macro_edge_gap - $bank_height}] [lindex $north_orient $side] down
  put_macro [lindex $south_row $slot] $x [expr {$core_y0 + $macro_edge_gap}] [lindex $south_orient $side] up
  if {$side == 0} {
    lappend channels [list [expr {$x + $bank_width}] [expr {$x + $bank_width + $macro_channel}]]
  }
}

# Lookup queue in the north-west corner, pins facing east into the west band
lassign [macro_size $lookup_queue] queue_width queue_height
put_macro $lookup_queue $core_x0 [expr {$core_y1 - $queue_height}] R180 down


# Tag cluster: two mirrored pairs stacked at the middle of the band and of the bank span
lassign [macro_size [lindex $tag_cluster 0]] tag_width tag_height
set cluster_x0 [snap [expr {($row_x0 + $row_x1) / 2 - $tag_width - $macro_channel / 2}] $site_width]
set cluster_y0 [snap [expr {($core_y0 + $core_y1) / 2 - $tag_height - $tag_stack_gap / 2}] $row_height]
foreach wrapper $tag_cluster slot {2 3 0 1} {
  set side [expr {$slot % 2}]
  set level [expr {$slot / 2}]
  set x [expr {$cluster_x0 + $side * ($tag_width + $macro_channel)}]
  set y [expr {$cluster_y0 + $level * ($tag_height + $tag_stack_gap)}]
  put_macro $wrapper $x $y [lindex $south_orient $side] up
}

# Pin channels stay free of cells
foreach channel $channels {
  lassign $channel x0 x1
  create_blockage -region [list $x0 [expr {$core_y0 + $macro_edge_gap}] $x1 [expr {$core_y0 + $macro_edge_gap + $bank_height}]]
  create_blockage -region [list $x0 [expr {$core_y1 - $macro_edge_gap - $bank_height}] $x1 [expr {$core_y1 - $macro_edge_gap}]]
}

# Monitor keep-out, grown to whole sites and rows
# The centre is taken from the die, one third of its width in from the west edge and at mid-height,
# because the chip plan sees only the block's outline. A third of the core put it 1.08 um east.
set die [[block] getDieArea]
set keepout_cx [expr {[um [$die xMin]] + [um [$die dx]] / 3}]
set keepout_cy [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
set half [expr {$keepout_size / 2}]
set keepout [list \
  [expr {floor(($keepout_cx - $half - $core_x0) / $site_width) * $site_width + $core_x0}] \
  [expr {floor(($keepout_cy - $half - $core_y0) / $row_height) * $row_height + $core_y0}] \
  [expr {ceil(($keepout_cx + $half - $core_x0) / $site_width) * $site_width + $core_x0}] \
  [expr {ceil(($keepout_cy + $half - $core_y0) / $row_height) * $row_height + $core_y0}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
create_blockage -region $keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
    [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]
}

# Cut the rows at the keep-out, so that the follow-pin rails stop short of its edges. The rows
# that only touch it are cut too, since their rail lies on its edge. The rails end a little
# away from the obstructions, which would otherwise break the M2 end-of-line rule at the corners.
set cut_x0 [dbu [expr {$keep_x0 - $keepout_rail_gap}]]
set cut_x1 [dbu [expr {$keep_x1 + $keepout_rail_gap}]]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [dbu $keep_y1] || [$box yMax] < [dbu $keep_y0]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set step [$site getWidth]
  set piece_x0 [$box xMin]
  set west_sites [expr {($cut_x0 - $piece_x0) / $step}]
  set east_x0 [expr {$piece_x0 + (($cut_x1 - $piece_x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_x0) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] ${name}_west $site $piece_x0 $y $orient HORIZONTAL $west_sites $step
  odb::dbRow_create [block] ${name}_east $site $east_x0 $y $orient HORIZONTAL $east_sites $step
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The rows in the slot between the lookup queue's halo and the north row's go where no spare
# island fits in it, since their cells would lie out of the spares' reach (2.2 um wide on the
# compact core). They hold only end caps once the taps are in.
set slot_x0 [dbu [expr {$core_x0 + $queue_width + $macro_halo_x}]]
set slot_x1 [dbu [expr {$row_x0 - $macro_halo_x}]]
set slot_y0 [dbu [expr {$core_y1 - $queue_height - $macro_halo_y}]]
if {[um [expr {$slot_x1 - $slot_x0}]] < $narrow_slot} {
  proc in_slot {box} {
    expr {[$box xMin] >= $::slot_x0 && [$box xMax] <= $::slot_x1 && [$box yMin] >= $::slot_y0}
  }
  set removed 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && [in_slot [$inst getBBox]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [[block] getRows] {
    if {[in_slot [$row getBBox]]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: $removed rows removed from the slot beside the lookup queue"
}

scan_swap

# Layout record for the placement stage
set record [open $pnr_dir/floorplan.txt w]
puts $record [format "keepout %.3f %.3f %.3f %.3f" {*}$keepout]
puts $record [format "macro_rows %.3f %.3f" $row_x0 $row_x1]
foreach channel $channels {
  puts $record [format "channel %.3f %.3f" {*}$channel]
}
close $record

report_design_area
save_stage 1_floorplan
