# Timing model at one corner

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)

# Read only this corner's libraries, because with both loaded the fast model takes slow clock-to-output times
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
set libraries [dict create ss $slow_libs ff $fast_libs]
if {![dict exists $libraries $corner]} {
  error "no libraries for corner $corner"
}
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}

# Read the final database and its parasitics, then the functional constraints without driving cells, which
# write_timing_model would add to every arc
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
set ::input_drivers_free 1
read_sdc constraints/func.sdc

# Leave the divider's source latency on cfg_clk to the top, which times the divider itself
set_clock_latency -source 0 [all_clocks]

# Write the model. It keeps only the latest path from a clock pin to each output, also at FF, so hold at the top is
# signed on the netlist and parasitics.
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "Wrote $views_dir/${design}_$corner.lib"
