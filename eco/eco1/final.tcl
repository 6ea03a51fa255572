# ECO 1 repair and final database

source flow/open.tcl
source flow/stage_report.tcl
source flow/clock_branches.tcl
source flow/route_eco.tcl
open_stage 1_edit
set block [ord::get_db_block]

# Time the edited database on its extracted parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/1_edit.spef
}
set ::clock_tree_built 1
read_constraints
set test_inputs [get_ports {scan_en test_mode}]
report_stage 1_edit

# Repair only if a path fell under the sign-off targets (setup +10 ps at SS, hold +5 ps at FF), and then to the
# margins of the release's own ECO
set_case_analysis 0 $test_inputs
set setup [worst_slack -max -corner ss]
unset_case_analysis $test_inputs
set hold [worst_slack -min -corner ff]
puts [format "After the edit: setup %.1f ps at SS, hold %.1f ps at FF with the test inputs free" $setup $hold]
if {$setup < 10 || $hold < 5} {
  puts "Repair round: a path is under the targets"
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins_before [$net getId] [lsort $pins]
  }
  remove_fillers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -start_incremental

  # Repair setup in the functional mode, then hold with the test inputs free, then the setup that hold took
  set_case_analysis 0 $test_inputs
  repair_timing -setup -setup_margin 15 -max_utilization [expr {100 * $place_max_utilization}]
  unset_case_analysis $test_inputs
  repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $place_max_utilization}]
  set_case_analysis 0 $test_inputs
  repair_timing -setup -setup_margin 15 -max_utilization [expr {100 * $place_max_utilization}]
  unset_case_analysis $test_inputs

  # Legalize the new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the changed nets
  set pins_after {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins_after [$net getId] [lsort $pins]
  }
  set access_file $build_dir/final.access
  destroy_changed_wires $pins_before $pins_after $access_file
  global_route -end_incremental -congestion_report_file $build_dir/final.congestion.rpt
  route_eco $build_dir/final.drc.rpt $access_file
} else {
  puts "No repair round: every path meets the targets"
}

# Fill the gaps that the edit opened, under names of their own
filler_placement -prefix ECO1_FILL_ $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::test_inputs_free 0
read_sdc constraints/func.sdc
write_sdc -no_timestamp $build_dir/final.sdc
report_stage final
report_clock_branches $build_dir/final.clock_branches.rpt
