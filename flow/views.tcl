# Hand-off views of the routed block for one corner: Liberty, and the LEF abstract with the slow one
source flow/setup.tcl

set ::clock_tree_built 1
set corner [lindex $corners 0]
load_stage 6_final

# The port driving cell would be counted into every arc of the model, so the views are timed
# from a copy of the constraints without it
set source [open $sdc_file]
set views_sdc $pnr_dir/views.sdc
set copy [open $views_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set sdc_file $views_sdc
load_constraints
read_spef -corner $corner $pnr_dir/$design.$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner $pnr_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $pnr_dir/$design.lef
}
