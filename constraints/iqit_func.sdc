# Functional mode constraints

# Clocks
create_clock -name clk -period 714 [get_ports clk]

# The AXI clock is defined on the test clock mux, not on the divider flop, so that the tree builder
# can run through it.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clk_rst/u_clk_mux/u_mux/Y]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Select the divided clock in the AXI domain and keep the unit clock gates out of test.
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, so that only capture paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]
# Cut the test clock's leg of the AXI clock mux, which test_mode already holds off, so that the
# divider's output on the other leg is not taken for a clock gate's enable.
set_disable_timing -from A1 -to Y [get_cells u_clk_rst/u_clk_mux/u_mux]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so their own delays take a wider derate.
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival clk_axi]

# Coefficient and residual streams
set stream_inputs [get_ports {coef_valid coef_data[*] coef_first coef_last coef_desc[*] resid_ready}]
set stream_outputs [get_ports {coef_ready resid_valid resid_data[*] resid_first resid_last}]
set_input_delay {*}$core_edge -max 285 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 320 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# AXI phase
set_output_delay {*}$core_edge -max 320 [get_ports axi_phase]
set_output_delay {*}$core_edge -min 0 [get_ports axi_phase]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_edge -max 785 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 785 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Scan ports
set_input_delay {*}$core_edge -max 285 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 320 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets assert asynchronously and are released through synchronizers, so their ports are
# bounded to one core period from the pin and have no hold check. The input delays are 0 so that
# the bound counts from the pin. They only tie each port to the clock of its domain.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$axi_edge 0 [get_ports s_axi_aresetn]
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
