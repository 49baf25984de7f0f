# Liberty model of the routed block for one corner and one mode (SIGNOFF_MODE)
source flow/setup.tcl

set ::clock_tree_built 1
set corner [lindex $corners 0]
set mode $::env(SIGNOFF_MODE)
load_stage 6_final

# The port driving cell would be counted into every arc of the model, so the model is timed from
# a copy of the hand-off constraints without it. Case analysis stays, so each mode gets its own arcs.
set source [open $pnr_dir/${design}_$mode.sdc]
set views_sdc $pnr_dir/views_${mode}_$corner.sdc
set copy [open $views_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match set_driving_cell* [string trim $line]]} {
    incr dropped
  } else {
    puts $copy $line
  }
}
close $source
close $copy
if {$dropped != 1} {
  error "views: expected one set_driving_cell line in the $mode constraints, found $dropped"
}
read_sdc $views_sdc
read_spef -corner $corner $pnr_dir/$design.$corner.spef

write_timing_model -corner $corner -library_name ${design}_${mode}_$corner $pnr_dir/${design}_${mode}_$corner.lib
