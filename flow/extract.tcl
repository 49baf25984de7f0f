# Parasitics of a routed stage, from its DEF, by the extraction that sign-off runs
source flow/setup.tcl

set stage [env_or EXTRACT_STAGE 5_route]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $pnr_dir/$stage.def

# The technology LEF gives the cuts no resistance
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$stage.spef
