# Placement trial of one txg_aes_unit, with the slice's libraries and settings
source flow/setup.tcl

set design txg_aes_unit
set form [env_or UNIT_FORM composite]
load_stage ""
load_constraints

# Outline from the synthesized area, at the slice's starting utilization
initialize_floorplan -utilization [expr {100 * $target_utilization}] -aspect_ratio 1 \
  -core_space [list $pin_margin_y $pin_margin_y $pin_margin_x $pin_margin_x] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2

# Placement and repair
global_placement -timing_driven -routability_driven -density $place_density {*}[tool_options unit_place]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Results at SS, on placement parasitics
estimate_parasitics -placement
report_design_area
report_slvt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report $pnr_dir/reports/worst_paths.rpt
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report

# Logic cells and their area, taps left out
set cells 0
set area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [[block] getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign [slvt_cells] total fast
set slvt_share [expr {100.0 * [llength $fast] / $total}]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [format "unit %-9s cells %5d  area %7.1f um2  core %.2f x %.2f um  SLVT %4.1f%%  WNS %+6.1f ps  TNS %7.1f ps" \
  $form $cells $area $core_width $core_height $slvt_share $wns $tns]
puts $summary
set record [open $pnr_dir/summary.txt w]
puts $record $summary
close $record

save_stage unit_place
