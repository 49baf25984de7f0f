# Parasitics of the detailed routes for the ECO stage; extraction changes the database, so it is not saved
source flow/setup.tcl

load_stage 5_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_route.spef
