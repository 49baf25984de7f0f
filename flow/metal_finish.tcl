# Final database of the metal-only revision, from the spliced DEF
source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $pnr_dir/metal_spliced.def

save_stage 6_final
write_verilog $pnr_dir/$design.v
write_logic_netlist $pnr_dir/${design}_logic.v
copy_constraints
