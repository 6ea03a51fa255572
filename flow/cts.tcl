# Clock tree synthesis

source flow/open.tcl
source flow/stage_report.tcl
source flow/clock_branches.tcl
open_stage 6_place_detail
read_constraints
set block [ord::get_db_block]

# Return the names of the registers among some pins' instances that a clock reaches
proc registers_in {pins clock} {
  set members {}
  foreach inst [all_registers -clock $clock] {
    dict set members [get_full_name $inst] 1
  }
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && [dict exists $members [get_full_name $inst]]} {
      dict set found [get_full_name $inst] 1
    }
  }
  return [dict keys $found]
}

proc output_pins {names} {
  return [get_pins -of_objects [get_cells $names] -filter "direction==output"]
}

proc data_pins {names} {
  return [get_pins -of_objects [get_cells $names] -filter "direction==input && is_clock==0"]
}

# Find the registers on both sides of the crossings between clk and cfg_clk
set config_outputs [output_pins [lmap inst [all_registers -clock cfg_clk] {get_full_name $inst}]]
set core_captures [registers_in [get_fanout -from $config_outputs -endpoints_only -flat] clk]
set core_launches [registers_in [get_fanin -to [all_registers -clock cfg_clk -data_pins] -startpoints_only -flat] clk]
set config_captures [registers_in [get_fanout -from [output_pins $core_launches] -endpoints_only -flat] cfg_clk]
set config_launches [registers_in [get_fanin -to [data_pins $core_captures] -startpoints_only -flat] cfg_clk]
set core_crossing [lsort -unique [concat $core_launches $core_captures]]
set config_crossing [lsort -unique [concat $config_launches $config_captures]]
puts "Crossing registers on clk: [llength $core_crossing], on cfg_clk: [llength $config_crossing]"

# Give every tied input its own tie cell, so that no tie net spans the die
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# Estimate clock wires on M5, the middle of the clock layers, instead of the platform's average of 51 ohm/um
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off clk, so that the tree builder puts no macro tree of its own in front of them
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock pins taken off the tree: [llength $macro_clocks] SRAMs"

# Build the trees for clk and cfg_clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
flow_hook cts_tree

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Return the root of a clock net (the port or the clock gate output above the tree's buffers) and the buffer count
proc tree_root {net} {
  set depth 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $depth]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $depth]
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $depth]
    }
    incr depth
    set net [[$inst findITerm A] getNet]
  }
}

proc driver_distance {iterm net} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# Move each flop that the tree builder hung far from its leaf buffer onto the nearest leaf net of the same tree at the
# same depth. Clustering left a few flops up to 170 um from their drivers (r11: u_core_reset.pin_stage 72 ps after the
# other port registers, u_cdf_update.adapt_hold[7] with a clock slew of 64.5 ps at TT).
proc rehang_far_flops {max_distance} {
  set block [ord::get_db_block]

  # Find the leaf nets, driven by a tree buffer with flops and no clock gates among their loads
  set leaves {}
  set flop_pins {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set flops {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      } else {
        incr other
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    set key [tree_root $net]
    if {$other == 0} {
      dict lappend leaves $key $net
    }
    foreach iterm $flops {
      lappend flop_pins [list $iterm $net $key]
    }
  }

  # Move the far flops
  set moved 0
  set far 0
  set emptied {}
  foreach entry $flop_pins {
    lassign $entry iterm net key
    set distance [driver_distance $iterm $net]
    if {$distance <= $max_distance} {
      continue
    }
    incr far
    set best ""
    set best_distance $distance
    foreach candidate [expr {[dict exists $leaves $key] ? [dict get $leaves $key] : {}}] {
      if {$candidate eq $net} {
        continue
      }
      set candidate_distance [driver_distance $iterm $candidate]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    if {$best eq "" || $best_distance > $max_distance} {
      puts [format "Warning: %s stays %.1f um from its clock driver: no leaf of %s at depth %d is nearer than %.1f um" \
        [[$iterm getInst] getName] $distance [lindex $key 0] [lindex $key 1] $best_distance]
      continue
    }
    puts [format "Clock pin of %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
      $distance [$best getName] $best_distance]
    $iterm disconnect
    $iterm connect $best
    lappend emptied $net
    incr moved
  }

  # Remove the tree buffers that the moves left without loads, up the tree
  set removed 0
  while {[llength $emptied] > 0} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    if {![is_tree_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    puts "Tree buffer [$inst getName] has no loads left and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend emptied $input
    incr removed
  }
  puts "Flops over $max_distance um from their clock driver: $far, moved: $moved, tree buffers removed: $removed"
}
rehang_far_flops $clock_sink_max_distance

# Return the flops whose clock pins hang on trunk nets, which drive two or more tree buffers, as pairs of pin and net
proc trunk_sinks {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        incr buffers
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
    if {$buffers >= 2} {
      foreach iterm $flops {
        lappend found [list $iterm $net]
      }
    }
  }
  return $found
}

# Move each flop that the tree builder left on a trunk net to the nearest leaf net of the same tree, or, where no leaf
# lies within the distance, give it a leaf buffer of its own beside it. Sink clustering makes a cluster of a flop
# that lies apart from the others and connects such a one-flop cluster to the trunk without a leaf buffer, so that it
# hangs at the end of a long trunk wire (four-pipe derivative r23: u_query_unit.accepted, 60 um south of its trunk
# buffer and 28 um from the nearest leaf buffer of its tree, with a clock slew of 87.8 ps).
proc hang_trunk_sinks {max_distance} {
  set block [ord::get_db_block]

  # Find the leaf nets of each tree, driven by a tree buffer with flops and nothing else among their loads
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set flops 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } else {
        incr other
      }
    }
    if {$flops > 0 && $other == 0} {
      dict lappend leaves [lindex [tree_root $net] 0] $net
    }
  }

  set sinks [trunk_sinks]
  set moved 0
  set buffered 0
  foreach entry $sinks {
    lassign $entry iterm net
    set inst [$iterm getInst]
    set root [lindex [tree_root $net] 0]
    set best ""
    set best_distance 1e9
    foreach candidate [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
      set distance [driver_distance $iterm $candidate]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    $iterm disconnect
    if {$best ne "" && $best_distance <= $max_distance} {
      $iterm connect $best
      puts [format "Clock pin of %s moved from trunk net %s to leaf net %s (%.1f um)" [$inst getName] [$net getName] \
        [$best getName] $best_distance]
      incr moved
    } else {
      set name "clkbuf_own_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
      set leaf [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_buffers 0]] $name]
      lassign [$inst getLocation] x y
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      [$leaf findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$leaf findITerm Y] connect $output
      $iterm connect $output
      puts [format "Clock pin of %s on trunk net %s gets a leaf buffer of its own (nearest leaf %.1f um)" \
        [$inst getName] [$net getName] $best_distance]
      incr buffered
    }
  }
  puts "Flops on trunk nets: [llength $sinks], moved to a leaf: $moved, given a leaf buffer: $buffered"
}
if {$clock_trunk_sinks_to_leaves} {
  hang_trunk_sinks $clock_sink_max_distance
}
puts "Flops on trunk nets after the tree: [llength [trunk_sinks]]"

# Return the clock port behind a net of the tree, through the port buffer and the tree's buffers, or "" where a
# clock gate lies between
proc tree_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Return the buffers of the tree that drive flops straight from a port
proc leaf_buffers {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0 && [tree_port $net] eq $port} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Legalize the clock buffers and time the trees, without the divider's source latency on cfg_clk
detailed_placement
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks cfg_clk]
estimate_parasitics -placement

# Return the nets from a buffer's input up to the clock port, deepest first
proc upstream_nets {inst} {
  set nets {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend nets $net
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $nets
}

# Place a clock buffer that drives a new net
proc create_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Insert delay buffers in front of some loads of a clock net while the error that a command returns (the latency in
# ps less its target) stays negative, and take back the last one where it overshoots
proc pad_clock {load_pins name location error_command} {
  set block [ord::get_db_block]
  set error [{*}$error_command]
  set pads 0
  while {$error < 0 && $pads < $::clock_delay_buffers_max} {
    incr pads
    set pad [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $load_pins -location $location \
      -buffer_name ${name}_$pads -net_name ${name}_$pads]
    set pad [$block findInst [get_full_name $pad]]
    estimate_parasitics -placement
    set new_error [{*}$error_command]
    if {abs($new_error) < abs($error)} {
      set error $new_error
      continue
    }
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $pad} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    incr pads -1
    break
  }
  return $pads
}

# Clock the SRAMs from the top of the ungated register tree, ahead of their flops by the macro clock advance. The
# early clock takes the hold repair off the macro inputs, which need 50 ps, and gives the time to the read paths, which
# bind. The tap is the highest net that every ungated clk leaf hangs from, below the port buffer.
set leaves [leaf_buffers clk]
set taps [upstream_nets [lindex $leaves 0]]
foreach leaf [lrange $leaves 1 end] {
  set above [upstream_nets $leaf]
  set common {}
  foreach net $taps {
    if {[lsearch -exact $above $net] >= 0} {
      lappend common $net
    }
  }
  set taps $common
}
set tap [lindex $taps end]
set target [expr {[mean_latency clk [all_registers -clock clk -clock_pins] ss] - $macro_clock_advance}]
puts [format "Ungated leaf buffers of clk: %d, SRAM clock tap %s, target at SS %.1f ps" [llength $leaves] [$tap getName] $target]

# Put a root beside the tap
lassign [[[$tap getFirstOutput] getInst] getLocation] root_x root_y
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] macro_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $tap
set root_net [odb::dbNet_create $block macro_clock]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net

# Group the SRAM clock pins by macro column, or give each macro a group of its own
set columns {}
foreach entry $macro_clocks {
  set inst [lindex $entry 0]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {$macro_clock_group eq "macro"} {
    set group [string map {. _} [$inst getName]]
  } else {
    set group [expr {round([ord::dbu_to_microns $x] / 20.0)}]
  }
  dict lappend columns $group [list $inst $x $y]
}

# Run a chain of repeaters from the root to the middle of each column, no wire longer than the repeater distance,
# and a buffer beside each pin. The estimate of a long unbuffered clock wire falls far short of its routed delay.
set step [expr {round($macro_clock_repeater_distance * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set column_inputs {}
set column_pins {}
dict for {column members} $columns {
  set end_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set length [expr {abs($end_x - $root_x) + abs($end_y - $root_y)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $root_net
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    set run [expr {abs($end_x - $root_x)}]
    if {$distance <= $run} {
      set x [expr {$root_x + ($end_x > $root_x ? $distance : -$distance)}]
      set y $root_y
    } else {
      set x $end_x
      set y [expr {$root_y + ($end_y > $root_y ? 1 : -1) * ($distance - $run)}]
    }
    set master [expr {$index == $count ? $clock_root_buffer : $macro_clock_repeater}]
    set net [create_buffer $master macro_clock_${column}_$index $x $y $net]
    if {$index == 1} {
      dict set column_inputs $column [get_pins macro_clock_${column}_1/A]
    }
  }
  foreach member $members {
    lassign $member inst x y
    set name [string map {. _} [$inst getName]]_clkbuf
    [$inst findITerm clk] connect [create_buffer $macro_clock_pin_buffer $name $x $y $net]
    dict lappend column_pins $column [get_pins [$inst getName]/clk]
  }
}
set macro_pins [concat {*}[dict values $column_pins]]

# Set each column's target: the advance ahead of the mean of all registers of clk, or of the flops that capture the
# column's SRAM outputs
estimate_parasitics -placement
set column_targets {}
dict for {column pins} $column_pins {
  if {$macro_clock_reference eq "captures"} {
    set outputs [get_pins -of_objects [get_cells -of_objects $pins] -filter "direction==output"]
    set flops [get_cells -of_objects [get_fanout -from $outputs -endpoints_only -flat] -filter "ref_name!~fakeram*"]
    set captures [get_pins -of_objects $flops -filter "is_register_clock==1"]
    set reference [mean_latency clk $captures ss]
    puts [format "SRAM column %s: %d capturing flops, mean %.1f ps at SS" $column [llength $captures] $reference]
    dict set column_targets $column [expr {$reference - $macro_clock_advance}]
  } else {
    dict set column_targets $column $target
  }
}

# Check each column against its target before padding. A column that cannot reach it must still lead its flops.
dict for {column pins} $column_pins {
  set latency [mean_latency clk $pins ss]
  set column_target [dict get $column_targets $column]
  set register_mean [expr {$column_target + $macro_clock_advance}]
  puts [format "SRAM column %s from %s: %.1f ps at SS" $column [$tap getName] $latency]
  if {$latency >= $register_mean} {
    error [format "SRAM column %s comes %.1f ps after its flops" $column [expr {$latency - $register_mean}]]
  } elseif {$latency > $column_target} {
    puts [format "Warning: SRAM column %s leads its flops by %.1f ps only" $column [expr {$register_mean - $latency}]]
  }
}

# Pad each column with delay buffers up to its target
proc column_error {column} {
  return [expr {[mean_latency clk [dict get $::column_pins $column] ss] - [dict get $::column_targets $column]}]
}
dict for {column input} $column_inputs {
  lassign [[$block findInst macro_clock_${column}_1] getLocation] x y
  set pads [pad_clock $input macro_clock_${column}_delay [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    [list column_error $column]]
  puts "SRAM column $column: $pads delay buffers"
}
foreach pin $macro_pins {
  puts [format "%s: %.1f ps at SS, %.1f ps at FF" [get_full_name $pin] [mean_latency clk $pin ss] [mean_latency clk $pin ff]]
}
puts [format "SRAM clocks: mean %.1f ps at SS against %.1f ps" [mean_latency clk $macro_pins ss] $target]

proc clock_pins {names} {
  return [get_pins -of_objects [get_cells $names] -filter "is_register_clock==1"]
}

# Return the latency of clk less that of cfg_clk at the crossing registers, at each corner
proc crossing_gap {} {
  global core_crossing config_crossing
  set gap {}
  foreach corner {ss ff} {
    set core [mean_latency clk [clock_pins $core_crossing] $corner]
    set config [mean_latency cfg_clk [clock_pins $config_crossing] $corner]
    dict set gap $corner [expr {$core - $config}]
    puts [format "Crossing latency at %s: clk %.1f ps, cfg_clk %.1f ps, difference %.1f ps" $corner $core $config [expr {$core - $config}]]
  }
  return $gap
}

# Delay the cfg_clk tree at its root until it meets clk at the crossing registers, on the mean of both corners
proc crossing_error {} {
  set gap [crossing_gap]
  return [expr {-([dict get $gap ss] + [dict get $gap ff]) / 2.0}]
}
set config_net [[$block findBTerm cfg_clk] getNet]
lassign [[lindex [$config_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 4.0}]]
set delay_buffers [pad_clock [get_pins -of_objects [get_nets [$config_net getName]] -filter "direction==input"] \
  cfg_clk_delay $location crossing_error]
set gap [crossing_gap]
puts [format "Delay buffers at the cfg_clk root: %d, residual clk less cfg_clk: %.1f ps at SS, %.1f ps at FF" \
  $delay_buffers [dict get $gap ss] [dict get $gap ff]]

flow_hook cts_macro_clocks

# Time with the built tree from here on, with test inputs free so that shift paths get hold repair
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
detailed_placement
estimate_parasitics -placement

# Repair hold at the SRAM inputs with an allowance on their clock pins. Their clock nets read up to 60 ps later with
# global-route parasitics than with the M5 estimate, and hold repair after global routing stalls on the SRAM pins.
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_allowance}] $macro_pins

# Repair setup in the functional mode, then hold at both corners with a margin and the test inputs free.
# Setup from scan_en and test_mode is left out, because sign-off holds them constant at the core clock.
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs

flow_hook cts_hold

# Count the hold endpoints below the margin at the SRAM pins, the scan inputs and elsewhere
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    dict incr hold_ends ports
  } elseif {[string match fakeram* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
    dict incr hold_ends "SRAM pins"
  } else {
    dict incr hold_ends "[get_property $endpoint name] pins"
  }
}
puts "Hold endpoints below the margin: $hold_ends"
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $place_max_utilization}]

# Recover the setup that hold buffers on shared input nets took
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $place_max_utilization}]
unset_case_analysis $test_inputs

# Legalize the repair buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report and write the stage
report_cts
report_stage 7_cts
report_clock_branches $build_dir/7_cts.clock_branches.rpt

flow_hook cts
write_db $build_dir/7_cts.odb
