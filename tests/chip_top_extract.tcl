# Parasitics of the chip top's routes, by the extraction that the flow and sign-off run
source flow/setup.tcl

set chip_dir $::env(CHIP_DIR)
source $chip_dir/chip_floorplan.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $chip_lef
read_def $chip_dir/chip_top.def

dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $chip_dir/chip_top.spef
