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

# SRAM clocks. In r23 one BUFx12 in the middle of each macro column drove the four pin buffers over about 300 um of
# wire, which the clock tree stage estimated at 83 ps to u_cdf_work_lo's pin buffer (a BUFx4, 25 fF) and which routed
# at 137 ps, so that the working macro's clock led its capturing flops by 15 ps where the plan has 80. Global routing
# put that wire partly on M2 and read it later still. Run a chain of repeaters to each macro, end it with a BUFx12 at
# the pin, and lead each macro's own capturing flops.
set macro_clock_group macro
set macro_clock_pin_buffer BUFx12_ASAP7_75t_L
set macro_clock_reference captures

# Hand-off: give each output a driver chain of its own from its register (r23: dma_out_valid and query_ready shared
# an INVx1 with six other loads, and their FF model lay 15.2 ps over the earliest arrival)
set own_port_paths 1
