# Final database and views

source flow/open.tcl
source flow/stage_report.tcl
source flow/clock_branches.tcl
# The last ECO stage: the second round, or the setup ECO where the build adds it (FINAL_INPUT)
open_stage [expr {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne "" ? $::env(FINAL_INPUT) : "11_eco_hold"}]
set block [ord::get_db_block]

# Fill the gaps in the rows with filler cells. Decap cells are left out, because their M1 obstructions break spacing
# to wires that are already routed.
filler_placement $fill_cells
check_placement -verbose

# Connect and check supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database and the DEF before extraction, which drops the router's patches
flow_hook final
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Write the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Extract parasitics for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}

# Read the functional constraints after the parasitics, with the test inputs held as sign-off holds them
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc -no_timestamp $build_dir/final.sdc
report_stage final
report_clock_branches $build_dir/final.clock_branches.rpt
