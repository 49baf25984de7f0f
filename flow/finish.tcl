# Final database, netlist, constraints and parasitics, with the closing reports
source flow/setup.tcl

set ::clock_tree_built 1
load_stage 5_eco
load_constraints
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF go out before extraction, which drops the router's patches
save_stage 6_final
write_verilog $pnr_dir/$design.v

write_logic_netlist $pnr_dir/${design}_logic.v
file copy -force $sdc_file $pnr_dir/$design.sdc

# One set of extraction rules covers the kit, so both corners take the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $pnr_dir/$design.$corner.spef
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
