# The router's own rule check of a routed DEF (CHECK_DEF), with its violations in CHECK_REPORT
source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
detailed_route -check_only -output_drc $::env(CHECK_REPORT) -verbose 1
