source /opt/signoff/sdc.tcl

# shift clock on both clock pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# shift: the reset pins drive the synchronized resets directly
set_case_analysis 1 [get_ports test_mode]

# drivers and loads of the tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load 4 [get_ports cand_*]

set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# every port at 40% of the shift period, the register port on its own clock. scan_en has no case analysis
# here, so that its change between shift and capture is timed from the port into the scan input select of
# every scan flop and the test input of every clock gate
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready cand_ready
  scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser cand_data[*]
  cand_valid scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# the resets are asynchronous in shift too: bounded to one shift period, hold not checked
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# the asserted reset cuts the handshake outputs behind their boundary flops
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] \
  -to [get_ports {s_axis_tready m_axis_tvalid cand_valid s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
