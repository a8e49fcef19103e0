# CLOCKS
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Hold scan_en high, since this mode covers only the shift of the chains.
# Capture is timed in the functional mode.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# TILE PINS
# The tiles' timing views give their input pins no slew limit, although each
# pin drives kit cells inside the tile whose limit is 320 ps. The design is
# held to that limit, so that repair buffers the long nets into the tiles.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# SCAN
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set scan_budget [expr {0.3 * $shift_period}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[12]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[12]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[12]}]

# ADC, DECISIONS AND CONFIGURATION STREAM
set clk_inputs [get_ports adc_sample*]
set clk_outputs [get_ports dec_*]
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay {*}$clk_outside -max 390 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$cfg_outside -max 1250 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1250 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# RESETS
# rst_n and cfg_rst_n are asynchronous at the pins and reach only the reset
# synchronizers and the asynchronous clear of cfg_in_ready. Bound them in
# place of a port budget, and drop the hold check, which has no meaning for
# an asynchronous assertion.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] $shift_period
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The chains never cross between clk and cfg_clk, and the functional crossings
# are handshakes through two-flop synchronizers, as in the functional mode.
# Bound them to one shift period, with no hold check between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
