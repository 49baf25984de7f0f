# One txg_aes_unit for the placement trial: `gatesyn tools/unit_synth.tcl OUT_DIR FORM [THREADS]`

set out_dir [lindex $argv 0]
set form [lindex $argv 1]
set threads [expr {[llength $argv] > 2 ? [lindex $argv 2] : 8}]
if {$form ni {composite table}} {
  error "unit_synth: S-box form must be composite or table, not '$form'"
}
file mkdir $out_dir
set_thread_count $threads

# Libraries as for the slice
source tools/cell_libraries.tcl

# Registers as in the slice
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst

# Sources
set sources {rtl/txg_clock_gate.v rtl/txg_aes_sbox.v rtl/txg_aes_sbox_table.v rtl/txg_aes_unit.v}
read_rtl -top txg_aes_unit -parameter SBOX=\"$form\" {*}$sources

read_sdc flow/unit_trial.sdc

synthesize
report_results
write_netlist -flat $out_dir/txg_aes_unit.v
stat -flat
