# Two slices at a chip top from the hand-off LEF: floorplan, chip pins and the ring's repeaters
source flow/setup.tcl

set chip_dir $::env(CHIP_DIR)
source $chip_dir/chip_floorplan.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $chip_lef
read_verilog $chip_dir/chip_top.v
link_design chip_top

# Floorplan
initialize_floorplan -die_area $chip_die -core_area $chip_die -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
foreach {name origin} $chip_slices {
  set inst [[block] findInst $name]
  $inst setOrigin [dbu [lindex $origin 0]] [dbu [lindex $origin 1]]
  $inst setPlacementStatus FIRM

  # Repeaters keep a row clear of the slices, whose M1 obstruction their rails would touch
  set box [$inst getBBox]
  set clearance [dbu 0.54]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
}

# Chip pins on the sides of the integration notes
foreach edge {left right top bottom} {
  set names [set chip_pins_$edge]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names [get_ports $names] -region $edge:*
  }
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2

# Repeaters on the ring hop, some 260 um from one slice's outputs to the next one's inputs. The
# slices' Liberty view gives their pins' loads and limits.
read_liberty -corner [lindex $corners 0] $::env(CHIP_LIBERTY)
read_sdc $chip_dir/chip_$::env(CHIP_GRADE)_[lindex $corners 0].sdc
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The ports whose chip pins lie beyond the other slice get no repeaters. The placement's estimate
# runs their wires straight over that slice, so repeaters would stand in the wrong places, and no
# repeater brings 500 um within a port budget: the chip must register them beside the slice.
set_dont_touch [get_nets -of_objects [get_ports $chip_crossing_pins]]
repair_design
detailed_placement
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_def $chip_dir/chip_top_placed.def
