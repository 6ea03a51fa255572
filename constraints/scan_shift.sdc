# Scan shift mode constraints

source /opt/signoff/sdc.tcl

# Clocks, both driven by the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Declare the divider window: the divider outside the block delays cfg_clk by 0 to 80 ps after clk at every corner
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 80 [get_clocks cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the block in shift, so that every flop takes its scan input and the macros stay idle
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros further, because they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Ports of the clk domain, 40% of the shift period
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_en test_mode query_valid query_data[*] commit_valid commit_data[*] cost_ready dma_in_valid dma_in_first dma_in_data[*] dma_out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {query_ready commit_ready cost_valid cost_last cost_data[*] dma_in_ready dma_out_valid dma_out_first dma_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports of the cfg_clk domain and chain 15, which holds its registers
set config_clock [at_mean_arrival cfg_clk]
set config_inputs [get_ports {cfg_rst_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready scan_in[15]}]
set config_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] scan_out[15]}]
set_input_delay {*}$config_clock -max 4000 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set_output_delay {*}$config_clock -max 4000 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs
