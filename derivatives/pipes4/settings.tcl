# Four-pipe derivative: flow settings, read at the end of flow/settings.tcl when FLOW_SETTINGS names this file.
# Only what differs from release 1.0 is set here.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pipes4"}]
set views_dir $build_dir/views

# Floorplan. The core is fixed at the derivative's RTL freeze, derived as for release 1.0: the scan netlist's
# 7,736 um2 of cells and 12,810 um2 of macros at 56% utilization and a height of 1.6 times the width, rounded up to
# whole sites and to steps of eight rows (specification, Four-pipe derivative, Outline)
set core_width 151.470
set core_height 244.080
