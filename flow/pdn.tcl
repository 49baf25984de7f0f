# Power grid: M1/M2 rails, M5 and M6 straps, M7 to M9 mesh, macros joined from M5
source flow/setup.tcl

load_stage 1_floorplan
load_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 runs across the macros as well, at a pitch well under their 14 um limit, because their
# supply pins are horizontal M4 stripes that only a vertical layer can cross.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated via arrays above M6 break the cut spacing rules unless their pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m89_cut_pitch

# Macros
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $pnr_dir/reports/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
