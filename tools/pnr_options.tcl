# Options of the router's own commands, read by flow/setup.tcl through PNR_TOOL_OPTIONS

# clock tree: bound the skew, or the tree builder spends it on timing
dict set tool_options cts [list -max_skew $::cts_max_skew]

# unit placement trial: another placement seed, where PLACE_SEED is set
if {[info exists ::env(PLACE_SEED)]} {
  dict set tool_options unit_place [list -random_seed $::env(PLACE_SEED)]
}

# hold repair: mend only the ends that miss the margin, and aim at the margin itself. By default
# the router also pads ends that meet it narrowly and aims past it, which put most hold-repaired
# ends 10 to 20 ps above the margin.
dict set tool_options hold_repair [list -hold_missed_only -hold_beyond 0]
