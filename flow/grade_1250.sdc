# Speed grade 1.25 GHz (Specification, Speed grades): the core clock at 800 ps in func, and the core
# ports' budgets at the same share of the period as at 1.1 GHz, 410, 360 and 500 ps scaled by
# 800/909 and rounded to the ps. The ring and scan keep their own budgets in flow/orford_txg.sdc,
# which this file reads.
set ::grade_core_period 800
set ::grade_west_budget 361
set ::grade_east_budget 317
set ::grade_north_budget 440
source [file join [file dirname [info script]] orford_txg.sdc]
