# Final database, netlist and constraints
source flow/setup.tcl

set ::clock_tree_built 1
load_stage 5_eco
load_constraints
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_final
write_verilog $pnr_dir/$design.v

write_logic_netlist $pnr_dir/${design}_logic.v
copy_constraints
