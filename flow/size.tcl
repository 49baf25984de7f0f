# Outline from the scan netlist: run once at RTL freeze and copy the result into flow/settings.tcl
source flow/setup.tcl

load_stage ""

# Cell area as it will be after the scan swap; synchronizer first stages stay plain flops
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]
      && ![regexp $sync_first_stage [$inst getName]]} {
    set master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Core at 3:2 on whole rows and sites, with an even row count so that the die is exactly 3:2
set site [[$db findMaster $tap_cell] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_area_um2 [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {2 * int(ceil(sqrt($core_area_um2 / $core_aspect) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $pin_margin_x}]
set die_height [expr {$core_height + 2 * $pin_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set outline [open $pnr_dir/outline.tcl w]
puts $outline [format "# cells %.1f um2, macros %.1f um2, utilization %.4f" $cell_area $macro_area $utilization]
puts $outline [format "set die_area {0 0 %.3f %.3f}" $die_width $die_height]
puts $outline [format "set core_area {%.3f %.3f %.3f %.3f}" $pin_margin_x $pin_margin_y \
  [expr {$pin_margin_x + $core_width}] [expr {$pin_margin_y + $core_height}]]
close $outline
puts [read [open $pnr_dir/outline.tcl]]
