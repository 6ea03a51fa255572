# Setup ECO on the second round's routed and extracted database: buffer the slow drivers on the paths that miss the
# setup margin. Only a build that names this stage as the final stage's input runs it (the four-pipe derivative).
#
# Both earlier rounds repair setup with the changed nets timed on global-route estimates. In r24 the second round left
# one path at -11.0 ps once rerouted and extracted: u_cdf_update.take_hi to entry_data[223], through an AOI221x1
# (u_cdf_update._96_) that drove 11.5 fF at 237 ps of slew and took 245 ps. A gate that slow on a failing path is
# given a buffer beside it that drives its loads, which takes its delay to a fraction and shapes the edge for the
# next stage; then repair runs again with the margin on the extracted wires of the rest.

source flow/open.tcl
source flow/stage_report.tcl
source flow/route_eco.tcl
open_stage 11_eco_hold
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/11_eco_hold.spef
}
set ::clock_tree_built 1
read_constraints
set test_inputs [get_ports {scan_en test_mode}]

# The setup margin kept after rerouting, the extra margin that the repair aims at, the output slew above which a
# driver on a failing path gets a buffer, and that buffer
set eco_setup_margin 10
set eco_setup_extra 5
set eco_hold_margin 5
set slow_driver_slew 150
set slow_driver_buffer BUFx4f_ASAP7_75t_L

report_stage 12_eco_setup_start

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

set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental

# Find the drivers whose output slew exceeds the threshold on the worst path to each endpoint under the margin, in the
# functional mode. A driver is buffered once, and only where it has more than one load and is no buffer itself.
proc slow_drivers {margin threshold} {
  set drivers {}
  set_case_analysis 0 $::test_inputs
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|SDF|DFF|ICG|fakeram)} [get_property $cell ref_name]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      set net [get_nets -quiet -of_objects $pin]
      if {$slew eq "" || $slew <= $threshold || $net eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $loads] < 2} {
        continue
      }
      dict set drivers [get_full_name $pin] [list $slew [get_full_name $net]]
    }
  }
  unset_case_analysis $::test_inputs
  puts "Paths under the margin: [llength $paths]"
  return $drivers
}

set drivers [slow_drivers [expr {$eco_setup_margin + $eco_setup_extra}] $slow_driver_slew]
set index 0
dict for {pin entry} $drivers {
  lassign $entry slew net_name
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
  set cell [get_cells -of_objects [get_pins $pin]]
  set inst [$block findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  incr index
  insert_buffer -buffer_cell $slow_driver_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_setup_buffer_$index -net_name eco_setup_net_$index
  puts [format "Driver %s (%.1f ps of output slew on %s, %d loads): buffered by eco_setup_buffer_%d" \
    $pin $slew $net_name [llength $loads] $index]
}
puts "Slow drivers buffered: $index"

# Repair setup with the margin, then hold, then the setup that hold took. The changed nets are timed on estimates and
# the rest on the extracted wires.
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin [expr {$eco_setup_margin + $eco_setup_extra}] \
  -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $place_max_utilization}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin [expr {$eco_setup_margin + $eco_setup_extra}] \
  -max_utilization [expr {100 * $place_max_utilization}]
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
flow_hook eco_setup_place
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the changed nets
set access_file $build_dir/12_eco_setup.access
set destroyed [destroy_changed_wires $pins_before [net_pins $block] $access_file]
global_route -end_incremental -congestion_report_file $build_dir/12_eco_setup.congestion.rpt
if {$destroyed > 0} {
  route_eco $build_dir/12_eco_setup.drc.rpt $access_file
} else {
  puts "No net changed, so nothing is routed again"
}

global_connect
write_db $build_dir/12_eco_setup.odb

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/12_eco_setup.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/12_eco_setup.spef
}
report_stage 12_eco_setup
