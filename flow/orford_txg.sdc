# orford_txg constraints, in ps and fF, common to both speed grades; mode from SIGNOFF_MODE (func or
# shift). A grade's file (flow/grade_1100.sdc, flow/grade_1250.sdc) sets the core clock's period in
# func and the core ports' budgets, then reads this one.

foreach name {grade_core_period grade_west_budget grade_east_budget grade_north_budget} {
  if {![info exists ::$name]} {
    error "orford_txg.sdc: $name is not set; read a grade's SDC, not this file"
  }
}

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $::grade_core_period
}
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name rng_clk -period $ring_period [get_ports rng_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en selects shift through the scan flops and holds every clock gate open, so each mode fixes it.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory macros have a typical view only, so their delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set ring_ref [at_mean_arrival rng_clk]

# West: descriptors, DMA requests, payload
set west_in [get_ports {dsc_valid dsc_data[*] dma_ready pay_tvalid pay_tdata[*] pay_tkeep[*] pay_tlast pay_tuser}]
set west_out [get_ports {dsc_ready dma_valid dma_data[*] pay_tready}]
set_input_delay {*}$core_ref -max $::grade_west_budget $west_in
set_input_delay {*}$core_ref -min 0 $west_in
set_output_delay {*}$core_ref -max $::grade_west_budget $west_out
set_output_delay {*}$core_ref -min 0 $west_out

# East: record stream
set east_in [get_ports out_tready]
set east_out [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tuser}]
set_input_delay {*}$core_ref -max $::grade_east_budget $east_in
set_input_delay {*}$core_ref -min 0 $east_in
set_output_delay {*}$core_ref -max $::grade_east_budget $east_out
set_output_delay {*}$core_ref -min 0 $east_out

# North: context fill and write-back
set north_in [get_ports {fil_req_ready fil_rsp_valid fil_rsp_data[*] fil_rsp_err}]
set north_out [get_ports {fil_req_valid fil_req_data[*] fil_rsp_ready}]
set_input_delay {*}$core_ref -max $::grade_north_budget $north_in
set_input_delay {*}$core_ref -min 0 $north_in
set_output_delay {*}$core_ref -max $::grade_north_budget $north_out
set_output_delay {*}$core_ref -min 0 $north_out

# South: register ring
set ring_in [get_ports {rng_in_valid rng_in_data[*] rng_scan_in}]
set ring_out [get_ports {rng_out_valid rng_out_data[*] rng_scan_out}]
set_input_delay {*}$ring_ref -max 4000 $ring_in
set_input_delay {*}$ring_ref -min 0 $ring_in
set_output_delay {*}$ring_ref -max 4000 $ring_out
set_output_delay {*}$ring_ref -min 0 $ring_out

# South: core scan, 40% of the core period
set scan_budget [expr {0.4 * $core_period}]
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$core_ref -max $scan_budget $scan_in_ports
set_input_delay {*}$core_ref -min 0 $scan_in_ports
set_output_delay {*}$core_ref -max $scan_budget $scan_out_ports
set_output_delay {*}$core_ref -min 0 $scan_out_ports

# Asynchronous resets
# Each reset pin reaches only the first stage of its synchronizers; the bound keeps its wire short.
# The zero input delays only give the pins a clock, so that no endpoint is left unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock rng_clk [get_ports rng_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n rng_rst_n}]
set_false_path -hold -from [get_ports {rst_n rng_rst_n}]

# Ring to core crossings
# The register handshake holds its data stable until the toggle has passed a synchronizer, so we bound
# the crossing to one core period instead of timing it to either clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rng_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks rng_clk]
set_false_path -hold -from [get_clocks rng_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rng_clk]
