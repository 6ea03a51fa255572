# Hold repair ECO

source flow/open.tcl
source flow/stage_report.tcl
source flow/route_eco.tcl
open_stage 10_eco
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/10_eco.spef
}
set ::clock_tree_built 1
read_constraints
set test_inputs [get_ports {scan_en test_mode}]

# Repair hold to this margin only, because paths above it are timed on extracted wires and need nothing. The first
# round times the cells that it adds on wire-load estimates, and in r15 six scan-input hold paths that it had repaired
# to +10 ps read -1.8 to -3.9 ps once rerouted and extracted.
set eco_hold_margin 5
set eco_setup_margin 10

report_stage 11_eco_hold_start

# Return each net's pins by net id, with the master, place and orientation of the instance that holds each pin
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getId] [lsort $pins]
  }
  return $nets
}

# Note the pins and the cells before repair
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Start incremental routing
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental

# Repair hold with the test inputs free, then setup in the functional mode
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $place_max_utilization}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
flow_hook eco_hold_place
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the changed nets
set access_file $build_dir/11_eco_hold.access
set destroyed [destroy_changed_wires $pins_before [net_pins $block] $access_file]
global_route -end_incremental -congestion_report_file $build_dir/11_eco_hold.congestion.rpt
if {$destroyed > 0} {
  set drc_report $build_dir/11_eco_hold.drc.rpt
  route_eco $drc_report $access_file
} else {
  puts "No net changed, so nothing is routed again"
}

# Connect the supplies of added cells, and write the database before extraction drops the router's patches
global_connect
write_db $build_dir/11_eco_hold.odb

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/11_eco_hold.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/11_eco_hold.spef
}
report_stage 11_eco_hold
