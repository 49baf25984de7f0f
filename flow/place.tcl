# Placement: pins by side, scan stitching by location, timing-driven placement and repair
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

load_stage 2_pdn
load_constraints

# First placement, to put pins near their logic and to order the scan chains
global_placement -skip_io -density $place_density

# Layout record of the floorplan
set channels {}
set record [open $pnr_dir/floorplan.txt]
foreach line [split [read $record] "\n"] {
  switch -- [lindex $line 0] {
    channel { lappend channels [lrange $line 1 2] }
    macro_rows { lassign [lrange $line 1 2] row_x0 row_x1 }
  }
}
close $record

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set die [[block] getDieArea]
set die_x1 [um [$die xMax]]
set pin_inset 0.5

# Pins by side. The fill responses come down the north row's pin channels, a quarter in each;
# the fill requests sit on the north edge east of the row, and the clock, reset, scan and ring
# pins on the south edge east of the south row.
set_io_pin_constraint -pin_names [ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [ports $east_pins] -region right:*
set south_region "bottom:[expr {$row_x1 + $pin_inset}]-[expr {$die_x1 - $pin_inset}]"
set_io_pin_constraint -pin_names [ports $south_pins] -region $south_region
set north_edge "top:[expr {$row_x1 + $pin_inset}]-[expr {$die_x1 - $pin_inset}]"
set_io_pin_constraint -pin_names [ports fil_req_*] -region $north_edge
set responses [ports fil_rsp_*]
set share [expr {int(ceil([llength $responses] / double([llength $channels])))}]
foreach channel $channels {
  lassign $channel x0 x1
  set group [lrange $responses 0 [expr {$share - 1}]]
  set responses [lrange $responses $share end]
  set_io_pin_constraint -pin_names $group -region "top:[expr {$x0 + $pin_inset}]-[expr {$x1 - $pin_inset}]"
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2

place_spares $channels
scan_stitch serpentine

# Main placement
global_placement -timing_driven -routability_driven -density $place_density
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose > $pnr_dir/reports/check_setup.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_place
write_logic_netlist $pnr_dir/3_place_logic.v
