# Closing reports of the final database on its extracted parasitics
source flow/setup.tcl

set ::clock_tree_built 1
load_stage 6_final

# The parasitics come before the constraints too, so that the port budgets count from the routed
# clock arrivals, as at sign-off
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/$design.$corner.spef
}
load_constraints
foreach corner $corners {
  read_spef -corner $corner $pnr_dir/$design.$corner.spef
}

report_design_area
report_slvt
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_clock_targets clk
report_clock_targets rng_clk
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} \
  > $pnr_dir/reports/setup_ss.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} \
  > $pnr_dir/reports/hold_ff.rpt
drt::check_drc -output_file $pnr_dir/reports/drc.rpt
