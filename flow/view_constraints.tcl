# Constraints of one mode

source flow/open.tcl
open_stage final
set mode $::env(VIEW_MODE)

# Read the parasitics at both corners, so that the port budgets refer to the routed clock arrival
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}

# Read the mode's constraints as sign-off applies them, with the test inputs held
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

file mkdir $views_dir
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
puts "Wrote $views_dir/${design}_$mode.sdc"
