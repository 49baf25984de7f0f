# Global and detailed routing, with repair on the global routes and fill ahead of the detailed route
source flow/setup.tcl

set ::clock_tree_built 1
load_stage 4_cts
load_constraints

# Global routing keeps half of M2 and a third of M3 free for pin access under the rails and
# the hops into the macro channels, and a fifth or less above. The kit's flat 0.25 routed the
# same on the first netlist (no violation after six detailed passes); the reserve on the low
# layers is kept for the detailed router as the netlist grows.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $pnr_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_setup_hold

# A delay cell from hold repair can end up driving a long wire, such as write data shared by two
# banks 40 um apart, past the slew limit, so the design rules are repaired once more
repair_design
cap_slvt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_repair.rpt

# The kit has no antenna rules, so this only confirms that nothing is flagged
check_antennas -report_file $pnr_dir/reports/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $pnr_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

save_stage 5_route
