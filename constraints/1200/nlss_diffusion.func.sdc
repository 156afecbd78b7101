source /opt/signoff/sdc.tcl

# core clock of the 1.2 GHz grade, from the partition's root clock gate in the top
set period 833.3
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the line buffers have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# drivers and loads of the top's router hops
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

set outside [at_mean_arrival clk]

# pixel stream in
set_input_delay {*}$outside -max 400 [get_ports {in_data[*] in_valid in_last in_user}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid in_last in_user}]
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# pixel stream out
set_output_delay {*}$outside -max 400 [get_ports {out_data[*] out_valid out_last out_user}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid out_last out_user}]
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# squared gradient to the histogram
set_output_delay {*}$outside -max 400 [get_ports {grad_data[*] grad_valid}]
set_output_delay {*}$outside -min 0 [get_ports {grad_data[*] grad_valid}]

# configuration from the sequencer, and the synchronized reset
set_input_delay {*}$outside -max 500 [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]

# scan_en is 0 in functional operation, and the shift mode times its other value
set_case_analysis 0 [get_ports scan_en]

# scan, timed at the core clock
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
