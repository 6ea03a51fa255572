# Timing model of ECO 1 at one corner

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

# Read the functional constraints without driving cells, which write_timing_model would add to every arc
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::input_drivers_free 1
read_sdc constraints/func.sdc

# Take the port loads off before the parasitics are read. The output nets' reduced parasitics otherwise keep the
# 4 fF load, and the model's load tables add it a second time (about 5 ps at 4 fF in the models of release 1.0).
set_load 0 [all_outputs]
read_spef $build_dir/final.spef

# Leave the divider's source latency on cfg_clk to the top, which times the divider itself
set_clock_latency -source 0 [all_clocks]

# Write the model
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "Wrote $views_dir/${design}_$corner.lib"
