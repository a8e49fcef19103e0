# CLOCKS
set clk_period 1111
set cfg_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Hold scan_en low, since shift is off in functional operation. The chains are
# timed with scan_en high in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# ADC
set_input_delay {*}$clk_outside -max 390 [get_ports adc_sample*]
set_input_delay {*}$clk_outside -min 0 [get_ports adc_sample*]

# DECISIONS
set_output_delay {*}$clk_outside -max 500 [get_ports dec_*]
set_output_delay {*}$clk_outside -min 0 [get_ports dec_*]

# CONFIGURATION STREAM
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay {*}$cfg_outside -max 1250 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1250 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# SCAN
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$cfg_outside -max [expr {0.3 * $cfg_period}] [get_ports {scan_in[12]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$cfg_outside -max [expr {0.3 * $cfg_period}] [get_ports {scan_out[12]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[12]}]

# RESETS
# rst_n and cfg_rst_n are asynchronous at the pins and reach only the reset
# synchronizers and the asynchronous clear of cfg_in_ready. Bound them to one
# clk period in place of a port budget, and drop the hold check, which has no
# meaning for an asynchronous assertion.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous. Every crossing is a request and
# acknowledge handshake through two-flop synchronizers, and the address, data
# and read data are held stable until the other side has seen the handshake
# two edges later. A bound of one clk period keeps the held bits inside that
# window, and no hold check applies between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
