# Four-pipe derivative: flow settings, read at the end of flow/settings.tcl when FLOW_SETTINGS names this file.
# Only what differs from release 1.0 is set here.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pipes4"}]
set views_dir $build_dir/views

# Floorplan. The core is fixed at the derivative's RTL freeze, derived as for release 1.0: the scan netlist's
# 7,736 um2 of cells and 12,810 um2 of macros at 56% utilization and a height of 1.6 times the width, rounded up to
# whole sites and to steps of eight rows (specification, Four-pipe derivative, Outline)
set core_width 151.470
set core_height 244.080

# Clock tree. A flop that sink clustering left alone on a trunk net hangs at the end of a long trunk wire (r23:
# u_query_unit.accepted, clock slew 87.8 ps): move it to a leaf of its tree.
set clock_trunk_sinks_to_leaves 1

# SRAM clocks. A BUFx4 beside an SRAM clock pin (25 fF) read 83 ps at the clock tree and 137 ps routed (r23,
# u_cdf_work_lo), which put the working macro's clock 16 ps ahead of its capturing flops where the plan has 80: drive
# each pin with a BUFx12, and lead each column's own capturing flops.
set macro_clock_pin_buffer BUFx12_ASAP7_75t_L
set macro_clock_reference captures

# Hand-off: give each output a driver chain of its own from its register (r23: dma_out_valid and query_ready shared
# an INVx1 with six other loads, and their FF model lay 15.2 ps over the earliest arrival)
set own_port_paths 1
