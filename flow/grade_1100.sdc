# Speed grade 1.1 GHz, the specification's (Specification, Clocks and Port budgets): the core clock
# in func and the core ports' budgets, in ps. The ring and scan keep their own budgets in
# flow/orford_txg.sdc, which this file reads.
set ::grade_core_period 909
set ::grade_west_budget 410
set ::grade_east_budget 360
set ::grade_north_budget 500
source [file join [file dirname [info script]] orford_txg.sdc]
