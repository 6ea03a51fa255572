# Detailed placement

source flow/open.tcl
open_stage 5_resize
read_constraints

# Remove the channel's density limit, which only global placement honours. The detailed placer would read it as full.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Connect and check supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

flow_hook place_detail
write_db $build_dir/6_place_detail.odb
