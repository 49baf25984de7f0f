# Synthesis of orford_txg: gatesyn script, run as `gatesyn tools/synth.tcl OUT_DIR FILELIST THREADS SDC`,
# where SDC is the speed grade's constraints file that the layout closes at

set out_dir [lindex $argv 0]
set file_list [lindex $argv 1]
set threads [lindex $argv 2]
set sdc [lindex $argv 3]
file mkdir $out_dir
set_thread_count $threads

# Libraries: LVT cells at SS, then the memory release
source tools/cell_libraries.tcl
set release_libs [glob build/release/lib/fakeram_256x64.lib build/release/lib/fakeram7_128x64.lib build/release/lib/fakeram7_64x28.lib]
read_liberty {*}$release_libs

# Registers keep their names and polarity, so that equivalence and sign-off pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
read_rtl -top orford_txg {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
write_netlist -flat $out_dir/orford_txg.v
write_register_record $out_dir/registers.tsv
stat -flat
