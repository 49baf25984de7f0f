# Simulation models of the kit's cells, from their Liberty: `gatesyn tools/cell_models.tcl OUT.v`
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty {*}$libs
write_cell_models [lindex $argv 0]
