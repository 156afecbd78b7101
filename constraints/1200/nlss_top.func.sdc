source /opt/signoff/sdc.tcl

# core clock of the 1.2 GHz grade
set period 833.3
create_clock -name clk -period $period [get_ports clk]

# register port clock, divided by two from clk outside the block and rising with every second clk
# edge at the pins, so paths between the two clocks get one clk period. Its period is exactly twice
# the core clock's: a rounded 1666.7 would leave 0.1 ps between edges that meet
create_clock -name reg_clk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs and the register file have a typical view only, so they get twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# electrical limits
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# functional mode: the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

# drivers and loads of the SoC
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load 4 [get_ports cand_*]

set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# input stream
set_input_delay {*}$core -max 400 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# output stream
set_output_delay {*}$core -max 400 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# candidate link to the abutting feature block
set_output_delay {*}$core -max 350 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$core -min 0 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$core -max 350 [get_ports cand_ready]
set_input_delay {*}$core -min 0 [get_ports cand_ready]

# register port and interrupt
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$register_port -max 900 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 900 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan ports, timed at the core clock
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# scan_en is 0 in functional operation, as the integration notes require, and the shift mode
# times its other value
set_case_analysis 0 [get_ports scan_en]

# both resets are asserted asynchronously and released through the synchronizers, so only the
# assertion crosses: its delay to the synchronizer stages is bounded to one clk period and hold is not checked
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# the asserted reset also cuts the handshake outputs behind their boundary flops, so that no port takes a
# transfer while the logic behind it is in reset; the cut reaches each pin within one period of its clock,
# ahead of the port's own output delay
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports {s_axis_tready m_axis_tvalid cand_valid}]
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports reg_rst_n] \
  -to [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
