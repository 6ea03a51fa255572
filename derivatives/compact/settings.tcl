# Release 2.1 (the four-pipe design in the outline and pins of release 1.1): flow settings, read at the end of
# flow/settings.tcl when FLOW_SETTINGS names this file. Only what differs from release 1.0 is set here.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/compact"}]
set views_dir $build_dir/views

# Floorplan. The die and core are those of release 1.1, which are release 1.0's (flow/settings.tcl: a core of 148.014
# by 237.600 um in 2.16 um margins), and the macros sit where 1.1 has them. The four-pipe scan netlist (7,736 um2 of
# cells) and the macros (12,810 um2) fill 58.4% of that core at the start, above the 56% of the outline rule, because
# the outline is set by compatibility with 1.1 (specification, Release 2.1).

# Pins: every signal pin at the position, layer and size that 1.1's committed abstract gives it, with no place_pins
set pin_script derivatives/compact/pins.tcl

# The closure settings of release 2.0 (derivatives/pipes4/settings.tcl, where each is argued)
set clock_trunk_sinks_to_leaves 1
set macro_clock_group macro
set macro_clock_pin_buffer BUFx12_ASAP7_75t_L
set macro_clock_reference captures
set own_port_paths 1

# SRAM clock chains: no delay buffers in the tile macros' chains, and the other chains' delay buffers spread along
# their paths from the root (derivatives/compact/macro_clocks.tcl)
set macro_clock_unpadded {u_cdf_tile_hi_u_ram u_cdf_tile_lo_u_ram}
set flow_hooks(cts_macro_clocks) derivatives/compact/macro_clocks.tcl
