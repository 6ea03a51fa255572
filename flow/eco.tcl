# Timing ECO on the routed database

source flow/open.tcl
source flow/stage_report.tcl
source flow/route_eco.tcl
open_stage 9_route_detail
set block [ord::get_db_block]

# Read the routed stage's extracted parasitics at both corners
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/9_route_detail.spef
}
set ::clock_tree_built 1
read_constraints
set test_inputs [get_ports {scan_en test_mode}]

# Limits of the clock advance, and the share of the slew limit (percent) that repair keeps free for the difference
# between its estimates and the extracted wires
set clock_advance_setup_spare 10
set clock_advance_hold_debt 40
set clock_advance_max_distance 40
set eco_slew_margin 10

# Report the misses before repair
report_stage 10_eco_start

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

# Keep a share of the tracks free for the detailed router, as at global routing
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental

# Return the least slack of some paths
proc min_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Advance the clock of a flop that launches setup misses by hanging its clock pin on the net above its leaf buffer,
# which takes that buffer's delay off its clock. Its input must keep the setup spare after the advance. The hold paths
# from it may lose at most the hold debt below zero, which the hold repair below pays back with delay on those paths
# (scan inputs aside, which hold repair serves freely). It must also lie near the upper net's driver, because the
# upper nets are long and a far pin on them gets a slow clock edge. In r14 all 30 setup misses (-26.6 ps) came from
# u_cdf_update.take_hi, clocked 70 ps after the entry flops that it feeds. Port registers are not advanced, because
# advancing those that came more than 40 ps after the port registers' mean (r15) left their clock pins at 63 to 88 ps
# of slew at SS.
proc advance_clocks {setup_spare hold_debt max_distance} {
  set block [ord::get_db_block]
  set_case_analysis 0 $::test_inputs
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set starts [get_full_name [get_cells -of_objects $pin]] 1
  }
  unset_case_analysis $::test_inputs

  set advanced 0
  foreach name [dict keys $starts] {
    # The database escapes the brackets of bus bits in instance names
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      puts "Warning: $name is not in the database"
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      puts "Clock of $name stays: its clock net is not driven by a tree buffer"
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]
    lassign [$inst getLocation] x0 y0
    lassign [[[$upper_net getFirstOutput] getInst] getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set sta_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock==1"]
    set clock [get_property [lindex [get_property $sta_pin clocks] 0] full_name]
    set advance [expr {[mean_latency $clock $sta_pin ss] - [mean_latency $clock [get_pins [$leaf getName]/A] ss]}]
    set_case_analysis 0 $::test_inputs
    set input_slack [min_slack [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells $name] \
      -filter "direction==input && is_clock==0"] -group_path_count 100 -endpoint_path_count 1]]
    unset_case_analysis $::test_inputs
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set hold_paths {}
    foreach path [find_timing_paths -path_delay min -from $outputs -group_path_count 1000 -endpoint_path_count 1] {
      if {![string match */SI [get_full_name [get_property $path endpoint]]]} {
        lappend hold_paths $path
      }
    }
    set hold_slack [min_slack $hold_paths]
    if {$input_slack < $advance + $setup_spare || $hold_slack < $advance - $hold_debt || $distance > $max_distance} {
      puts [format "Clock of %s stays: %.1f ps of advance, %.1f ps of input setup slack, %.1f ps of hold slack, %.1f um from %s" \
        $name $advance $input_slack $hold_slack $distance [$upper_net getName]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper_net
    incr advanced
    puts [format "Clock of %s moved from %s to %s, %.1f um from its driver: about %.1f ps earlier, with %.1f ps of input setup slack and %.1f ps of hold slack before" \
      $name [$leaf_net getName] [$upper_net getName] $distance $advance $input_slack $hold_slack]
  }
  puts "Launching flops advanced: $advanced of [dict size $starts]"
}
advance_clocks $clock_advance_setup_spare $clock_advance_hold_debt $clock_advance_max_distance

# Upsize the buffers that drive pins within the repair's slew margin of the limit. Repair left two pins at 327 and 329
# ps against 320 ps at SS in r14 and r15, both on one net behind a BUFx2.
proc upsize_slow_buffers {limit} {
  set sizes {BUFx2_ASAP7_75t BUFx3_ASAP7_75t BUFx4f_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx12f_ASAP7_75t}
  set upsized 0
  foreach cell [get_cells -quiet *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t)_([A-Z]+)$} $master -> base flavour]} {
      continue
    }
    set index [lsearch -exact $sizes $base]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      set new_master "[lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]_$flavour"
      puts [format "Buffer %s (%s) drives a pin at %.1f ps: now %s" [get_full_name $cell] $master $worst $new_master]
      replace_cell [get_full_name $cell] $new_master
      incr upsized
    }
  }
  puts "Buffers upsized for slew: $upsized"
}

# Repair slew, capacitance and fanout on the extracted wires to a margin below the limits, because two pins that
# repair left just under 320 ps read 327 and 329 ps once rerouted and extracted (r14)
repair_design -slew_margin $eco_slew_margin -max_utilization [expr {100 * $place_max_utilization}]
upsize_slow_buffers [expr {320.0 * (100 - $eco_slew_margin) / 100}]

# Repair setup to 15 ps above zero, so that 10 ps remain after rerouting. Repair times the nets that it changes on
# global-route estimates, and a path that it left at +3.3 ps read -1.0 ps once rerouted and extracted (r09-eco), and
# one left at +10 ps read +9.3 ps (r18).
set eco_setup_margin 15

# Repair setup in the functional mode, then hold with the test inputs free, then the setup that hold took
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $place_max_utilization}]
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs

# Legalize the new and resized cells only. Every other placed cell is locked meanwhile, so that its wires can stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
flow_hook eco_place
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the wires of the changed nets and of the cells that they reach
set access_file $build_dir/10_eco.access
destroy_changed_wires $pins_before [net_pins $block] $access_file

# Route the changed nets, globally and then in detail
global_route -end_incremental -congestion_report_file $build_dir/10_eco.congestion.rpt
set drc_report $build_dir/10_eco.drc.rpt
route_eco $drc_report $access_file

# Connect the supplies of added cells, and write the database before extraction drops the router's patches
global_connect
write_db $build_dir/10_eco.odb

# Report again on freshly extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/10_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/10_eco.spef
}
report_stage 10_eco
