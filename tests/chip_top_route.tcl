# Chip top routed pin to pin, with neither constraints nor timing views loaded
source flow/setup.tcl

set chip_dir $::env(CHIP_DIR)
source $chip_dir/chip_floorplan.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $chip_lef
set kit_lefs [open $chip_dir/kit_lefs.txt w]
puts $kit_lefs [concat $tech_lef $cell_lefs]
close $kit_lefs
read_def $chip_dir/chip_top_placed.def

# Routing on the block's signal layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $chip_dir/congestion.rpt -verbose
detailed_route -output_drc $chip_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
write_def $chip_dir/chip_top.def
write_verilog $chip_dir/chip_top_routed.v
