# Abstract view

source flow/open.tcl
open_stage final

# Write the abstract
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
