# Floorplan

source flow/open.tcl
read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Replace each flop by its scan twin. The chains are stitched after placement.
puts "Replacing flops with scan flops"
set scan_enable [$block findNet scan_en]
foreach {plain scan} $scan_flop_map {
  set scan_master($plain) [$db findMaster $scan]
}
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_master($master)]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($master) $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan flops: $replaced"

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report the utilization of the fixed core
set cdf_master [$db findMaster fakeram7_64x256]
set cdf_width [ord::dbu_to_microns [$cdf_master getWidth]]
set cdf_height [ord::dbu_to_microns [$cdf_master getHeight]]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create the die, core and tracks
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Find the macros by their instance names
proc macro_of {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper/u_ram]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $wrapper.u_ram]
  }
  if {$inst eq "NULL"} {
    error "no macro in $wrapper"
  }
  return $inst
}

# Place a macro and fix it
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Stack the working and tile-start macros in the south-east corner, pins west
set east_column [expr {$core_right - $cdf_width}]
set stack_step [expr {$cdf_height + $stack_gap}]
set y $core_bottom
foreach wrapper {u_cdf_work_lo u_cdf_work_hi u_cdf_tile_lo u_cdf_tile_hi} {
  place_at [macro_of $wrapper] $east_column $y R0
  set y [expr {$y + $stack_step}]
}

# Stack the query macros on the south edge west of the channel, pins west
set query_column [expr {$east_column - $channel_width - $cdf_width}]
set y $core_bottom
foreach wrapper {u_cdf_query1_hi u_cdf_query1_lo u_cdf_query0_hi u_cdf_query0_lo} {
  place_at [macro_of $wrapper] $query_column $y R0
  set y [expr {$y + $stack_step}]
}
set column_top [expr {$y - $stack_gap}]
if {$core_top - $column_top < $dma_band} {
  error [format "the north band of %.2f um is narrower than the %.1f um planned" \
    [expr {$core_top - $column_top}] $dma_band]
}

# Put the context macro in the north-west corner, mirrored so that its pins face the context unit
set context_macro [macro_of u_ctx_ram]
set context_height [ord::dbu_to_microns [[$context_macro getMaster] getHeight]]
set context_width [ord::dbu_to_microns [[$context_macro getMaster] getWidth]]
place_at $context_macro $core_left [expr {$core_top - $context_height}] MY

# Keep cells off the macro edges
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Hold the channel between the columns to 60% density, and keep its mouth clear for routing
set channel_left [expr {$query_column + $cdf_width + $macro_halo}]
set channel_right [expr {$east_column - $macro_halo}]
create_blockage -region [list $channel_left $core_bottom $channel_right $column_top] -max_density $channel_density
create_blockage -region [list $channel_left $column_top $channel_right [expr {$column_top + $channel_mouth_depth}]] -soft

# Place pins by interface
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set cost_low [expr {0.10 * $core_height}]
set link_split [expr {0.58 * $core_height}]
set link_high [expr {$core_top - $context_height - 4.0}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $cost_low $link_split] -pin_names [port_names {cost_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $link_split $link_high] -pin_names [port_names {query_* commit_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$core_left + $context_width + 4.0}] [expr {$core_right - 4.0}]] -pin_names [port_names {dma_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 4.0 [expr {$query_column - 4.0}]] -pin_names [port_names {axil_* scan_* test_mode}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$channel_left + 2.0}] [expr {$channel_right - 2.0}]] -pin_names [port_names {clk cfg_clk rst_n cfg_rst_n}]
if {$pin_script ne ""} {
  source $pin_script
} else {
  place_pins -hor_layers $pins_horizontal_layer -ver_layers $pins_vertical_layer -corner_avoidance 4 -min_distance 0.2
}

flow_hook floorplan
write_db $build_dir/2_floorplan.odb
