# Global routing

source flow/open.tcl
source flow/stage_report.tcl
source flow/clock_branches.tcl
source flow/clock_balance.tcl
open_stage 7_cts
set ::clock_tree_built 1
read_constraints
set test_inputs [get_ports {scan_en test_mode}]

flow_hook route_global_start

# Keep a share of the tracks free for the detailed router
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Route, and stop on any overflow
global_route -congestion_report_file $build_dir/8_route_global.congestion.rpt -verbose
estimate_parasitics -global_routing

# Balance the clock gates' branches to the trunk on the routed clock wires. A delay buffer gives about 28 ps at SS,
# and a feed buffer about 30 ps plus 0.3 ps for each um to its gate.
report_clock_branches $build_dir/8_route_global.clock_branches_tree.rpt
set clock_pad_delay 28
set clock_feed_delay 30
set clock_feed_delay_per_um 0.3
balance_clock_branches 15 5
report_clock_branches $build_dir/8_route_global.clock_branches_balanced.rpt
report_worst_slack -max
report_worst_slack -min

flow_hook route_global_repair

# Repair slew, capacitance and fanout, and reroute moved nets
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_route_global.congestion.rpt

# Repair setup in the functional mode, then hold, then the setup that hold took
estimate_parasitics -global_routing
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $place_max_utilization}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_route_global.congestion.rpt
check_placement -verbose

# Check and repair antennas
if {[check_antennas -report_file $build_dir/8_route_global.antenna.rpt] > 0} {
  repair_antennas
  check_placement -verbose
  check_antennas -report_file $build_dir/8_route_global.antenna.rpt
}

# Connect supplies and report
global_connect
estimate_parasitics -global_routing
report_stage 8_route_global

flow_hook route_global
write_db $build_dir/8_route_global.odb
