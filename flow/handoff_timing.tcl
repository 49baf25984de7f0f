# Worst setup and hold slack of the routed block under one set of constraints (TIMING_SDC), one corner
source flow/setup.tcl

set ::clock_tree_built 1
set corner [lindex $corners 0]
load_stage 6_final

# The parasitics are read again after the constraints, since a load set after them is not timed
read_spef -corner $corner $pnr_dir/$design.$corner.spef
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $pnr_dir/$design.$corner.spef

puts "constraints $::env(TIMING_SDC), corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format end -group_path_count 2 -digits 3
report_checks -path_delay min -format end -group_path_count 2 -digits 3
write_sdc -digits 4 $::env(TIMING_WRITTEN)
