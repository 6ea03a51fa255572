# Functional mode constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

# Declare the divider window: the divider outside the block delays cfg_clk by 0 to 80 ps after clk at every corner
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 80 [get_clocks cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls at their functional values
# The flow sets test_inputs_free to leave them free, so that shift paths get hold repair and the test nets get
# buffered. Sign-off always holds them.
if {![info exists ::test_inputs_free] || !$::test_inputs_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros further, because they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Drivers and loads outside the block
# The hand-off timing models set input_drivers_free to leave the drivers out, because write_timing_model would count
# the driving cell into every arc.
if {![info exists ::input_drivers_free] || !$::input_drivers_free} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# Query and commit links
set core_clock [at_mean_arrival clk]
set link_inputs [get_ports {query_valid query_data[*] commit_valid commit_data[*]}]
set link_outputs [get_ports {query_ready commit_ready}]
set_input_delay {*}$core_clock -max 400 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 400 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Cost link
set cost_inputs [get_ports cost_ready]
set cost_outputs [get_ports {cost_valid cost_last cost_data[*]}]
set_input_delay {*}$core_clock -max 450 $cost_inputs
set_input_delay {*}$core_clock -min 0 $cost_inputs
set_output_delay {*}$core_clock -max 450 $cost_outputs
set_output_delay {*}$core_clock -min 0 $cost_outputs

# DMA port
set dma_inputs [get_ports {dma_in_valid dma_in_first dma_in_data[*] dma_out_ready}]
set dma_outputs [get_ports {dma_in_ready dma_out_valid dma_out_first dma_out_data[*]}]
set_input_delay {*}$core_clock -max 550 $dma_inputs
set_input_delay {*}$core_clock -min 0 $dma_inputs
set_output_delay {*}$core_clock -max 550 $dma_outputs
set_output_delay {*}$core_clock -min 0 $dma_outputs

# AXI4-Lite port
set config_clock [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$config_clock -max 1000 $axil_inputs
set_input_delay {*}$config_clock -min 0 $axil_inputs
set_output_delay {*}$config_clock -max 1000 $axil_outputs
set_output_delay {*}$config_clock -min 0 $axil_outputs

# Resets and test ports, 40% of their clock's period
set core_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 400 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 400 $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs

# Chain 15 holds the cfg_clk registers
set config_test_inputs [get_ports {cfg_rst_n scan_in[15]}]
set config_test_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$config_clock -max 800 $config_test_inputs
set_input_delay {*}$config_clock -min 0 $config_test_inputs
set_output_delay {*}$config_clock -max 800 $config_test_outputs
set_output_delay {*}$config_clock -min 0 $config_test_outputs
