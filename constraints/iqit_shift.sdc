# Scan shift mode constraints

# Clocks
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Pass clk to the AXI domain and open every unit clock gate. The scan enable stays free, so that
# both shift and capture paths are timed at the test clock.
set_case_analysis 1 [get_ports test_mode]
# Cut the divided clock's leg of the AXI clock mux, which test_mode already holds off, so that the
# divider's output is not taken for a clock gate's enable.
set_disable_timing -from B1 -to Y [get_cells u_clk_rst/u_clk_mux/u_mux]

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
set test_edge [at_mean_arrival clk]

# Every data port, the AXI slave included, runs on the test clock.
set clocked_inputs [get_ports {coef_valid coef_data[*] coef_first coef_last coef_desc[*] resid_ready s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[*] scan_en}]
set clocked_outputs [all_outputs]
set_input_delay {*}$test_edge -max 2000 $clocked_inputs
set_input_delay {*}$test_edge -min 0 $clocked_inputs
set_output_delay {*}$test_edge -max 2000 $clocked_outputs
set_output_delay {*}$test_edge -min 0 $clocked_outputs

# Resets
# Both resets assert asynchronously and are released through synchronizers, so their ports are
# bounded to one core period from the pin and have no hold check. The input delays are 0 so that
# the bound counts from the pin. They only tie the ports to the test clock.
set_input_delay {*}$test_edge 0 [get_ports {rst_n s_axi_aresetn}]
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
