# Repair after global placement

source flow/open.tcl
open_stage 4_place_global
read_constraints
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup. SLVT stays within its share of the cells.
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $place_max_utilization}]
report_design_area

# Connect supplies
global_connect

flow_hook resize
write_db $build_dir/5_resize.odb
