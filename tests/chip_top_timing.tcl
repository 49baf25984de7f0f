# Chip-level timing of the two slices at one grade and corner, from the slices' Liberty view and
# the parasitics of the chip's routes
source flow/setup.tcl

set chip_dir $::env(CHIP_DIR)
set grade $::env(CHIP_GRADE)
set corner [lindex $corners 0]
source $chip_dir/chip_floorplan.tcl
read_liberty -corner $corner $::env(CHIP_LIBERTY)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $chip_lef
read_def $chip_dir/chip_top.def
read_spef $chip_dir/chip_top.spef
read_sdc $chip_dir/chip_${grade}_$corner.sdc

# Setup at SS, hold at FF
set check [expr {$corner eq "ss" ? "max" : "min"}]
set slacks [open $chip_dir/slack_${grade}_$corner.txt w]
set worst {}
set endpoints [open $chip_dir/endpoints.txt]
while {[gets $endpoints line] >= 0} {
  lassign $line kind name side route
  if {$kind eq "pin"} {
    set object [get_pins $name]
  } else {
    set object [get_ports $name]
  }
  set slack [get_property $object slack_$check]
  puts $slacks "$name $side $route $slack"
  if {$route eq "direct" && [string is double -strict $slack]
      && (![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0])} {
    dict set worst $side [list $slack $object]
  }
}
close $endpoints
close $slacks

# Worst path of each side's directly routed ports, the ring hop's among them
set report $chip_dir/paths_${grade}_$corner.rpt
file delete $report
dict for {side entry} $worst {
  report_checks -path_delay $check -to [lindex $entry 1] -fields {slew cap input_pins} -digits 1 >> $report
}

# Slew and load limits of the slices' pins and the repeaters
report_check_types -max_slew -max_capacitance -violators > $chip_dir/limits_${grade}_$corner.rpt

# Clock at each slice's clock pins
foreach pin [get_pins -of_objects [get_cells {slice0 slice1}] -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    puts [format "clock pin %s: arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
