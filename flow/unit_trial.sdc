# One txg_aes_unit alone, for the S-box placement trial (ps, fF)

# Clock
set core_period 909
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Cipher side
# In the slice the start inputs leave the issue registers and pass the unit select (which reads every
# unit's start_ready), and the outputs pass the keystream select into ks_data. We give that logic 30%
# of the period on each side, so the unit keeps the remaining 70% for its own part of a port path.
set port_budget [expr {0.3 * $core_period}]
set unit_inputs [get_ports {rst scan_en start start_aes256 start_key[*] start_block[*] start_mask out_ready}]
set unit_outputs [get_ports {start_ready out_valid out_data[*] out_mask}]
set_input_delay -clock clk -max $port_budget $unit_inputs
set_input_delay -clock clk -min 0 $unit_inputs
set_output_delay -clock clk -max $port_budget $unit_outputs
set_output_delay -clock clk -min 0 $unit_outputs
