# Placement density and routing usage by region

proc stop {message} {
  puts "REGION USAGE FAILED: $message"
  exit 1
}

if {[catch {source flow/open.tcl} message]} {
  stop "cannot load the flow settings: $message"
}
set_thread_count 4
set start [clock milliseconds]

# Read the database
foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(DB)
set prefix $::env(OUT)
if {![file readable $database]} {
  stop "no database $database"
}
puts "Reading $database"
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $database"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the query macro column, whose west edge bounds the west region
set west_edge {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[string match u_cdf_query* [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    if {$west_edge eq "" || $x < $west_edge} {
      set west_edge $x
    }
  }
}
if {$west_edge eq ""} {
  stop "no u_cdf_query* macros in $database"
}
puts [format "West region: x from the core edge to %.3f um (query column), all core height" [microns $west_edge]]

# Split the core into bins of 40 rows square. An extra column edge at the query column splits the bin that it falls
# in, so that the west region is made of whole bins and the last column is narrower.
set rows [$block getRows]
if {[llength $rows] == 0} {
  stop "no rows in $database"
}
set bin [expr {40 * [[[lindex $rows 0] getSite] getHeight]}]
set core [$block getCoreArea]

proc bin_edges {low high step {extra {}}} {
  set edges {}
  for {set edge $low} {$edge < $high} {incr edge $step} {
    lappend edges $edge
  }
  lappend edges $high
  if {$extra ne "" && $extra > $low && $extra < $high} {
    lappend edges $extra
  }
  return [lsort -integer -unique $edges]
}

set x_edges [bin_edges [$core xMin] [$core xMax] $bin $west_edge]
set y_edges [bin_edges [$core yMin] [$core yMax] $bin]
set columns [expr {[llength $x_edges] - 1}]
set bin_rows [expr {[llength $y_edges] - 1}]
set west_columns [lsearch -exact $x_edges $west_edge]
puts [format "Bins: %d columns by %d rows of %.2f um, %d columns in the west region" \
  $columns $bin_rows [microns $bin] $west_columns]

# Overlaps of the interval from low to high with the bins between the edges, as index and length pairs
proc spans {edges low high} {
  set result {}
  set first [lsearch -bisect -integer $edges $low]
  if {$first < 0} {
    set first 0
  }
  set last [expr {[llength $edges] - 1}]
  for {set i $first} {$i < $last} {incr i} {
    set bin_low [lindex $edges $i]
    set bin_high [lindex $edges $i+1]
    if {$bin_low >= $high} {
      break
    }
    set overlap [expr {min($bin_high, $high) - max($bin_low, $low)}]
    if {$overlap > 0} {
      lappend result $i $overlap
    }
  }
  return $result
}

# Index of the bin that holds a coordinate, or -1 outside the core
proc bin_index {edges value} {
  set i [lsearch -bisect -integer $edges $value]
  if {$i < 0 || $i >= [llength $edges] - 1} {
    return -1
  }
  return $i
}

# Sum the standard-cell area in each bin
puts "Summing cell area"
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cell_count
  set box [$inst getBBox]
  foreach {column width} [spans $x_edges [$box xMin] [$box xMax]] {
    foreach {row height} [spans $y_edges [$box yMin] [$box yMax]] {
      incr cell_area($column,$row) [expr {$width * $height}]
    }
  }
}
puts "Cells: $cell_count placed, $unplaced not placed"
if {$cell_count == 0} {
  stop "no placed standard cells in $database"
}

# Collect the macros with their halos and the hard placement blockages
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    incr partial
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Obstacles: [llength $macros] macros, [expr {[llength $obstacles] - [llength $macros]}] hard blockages,\
  $partial soft or partial blockages left as free area"

# Area of the union of rectangles, over the grid of their edges
proc union_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys $j+1]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right && $y0 <= $bottom && $y1 >= $top} {
          incr area [expr {($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# Take the obstacles out of each bin's area
for {set column 0} {$column < $columns} {incr column} {
  set left [lindex $x_edges $column]
  set right [lindex $x_edges $column+1]
  for {set row 0} {$row < $bin_rows} {incr row} {
    set bottom [lindex $y_edges $row]
    set top [lindex $y_edges $row+1]
    set inside {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        lappend inside [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
          [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
      }
    }
    set free_area($column,$row) [expr {($right - $left) * ($top - $bottom) - [union_area $inside]}]
  }
}

# Take the signal routing layers from the settings
lassign [split $signal_layers -] bottom_name top_name
set bottom_layer [$tech findLayer $bottom_name]
set top_layer [$tech findLayer $top_name]
if {$bottom_layer eq "NULL" || $top_layer eq "NULL"} {
  stop "signal layers $signal_layers not in the technology"
}
set layer_names {}
for {set level [$bottom_layer getRoutingLevel]} {$level <= [$top_layer getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  lappend layer_names $name
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set margin($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

  # Read the tracks across the preferred direction
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL" && $horizontal($name)} {
    set tracks($name) [lsort -integer -unique [$grid getGridY]]
    set track_source($name) "track grid"
  } elseif {$grid ne "NULL"} {
    set tracks($name) [lsort -integer -unique [$grid getGridX]]
    set track_source($name) "track grid"
  } else {
    set die [$block getDieArea]
    set pitch [$layer getPitch]
    set low [expr {$horizontal($name) ? [$die yMin] : [$die xMin]}]
    set high [expr {$horizontal($name) ? [$die yMax] : [$die xMax]}]
    set tracks($name) {}
    for {set track [expr {$low + $pitch / 2}]} {$track < $high} {incr track $pitch} {
      lappend tracks($name) $track
    }
    set track_source($name) "layer pitch"
  }
  if {[llength $tracks($name)] == 0} {
    stop "no tracks on $name"
  }
}
puts "Routing layers: [join $layer_names { }]"

# Tracks at or above low and below high
proc track_count {name low high} {
  if {$high <= $low} {
    return 0
  }
  set tracks $::tracks($name)
  return [expr {[lsearch -bisect -integer $tracks [expr {$high - 1}]] - [lsearch -bisect -integer $tracks [expr {$low - 1}]]}]
}

# Bin edges along and across a layer's preferred direction, and the key of a bin from those two indices
proc along_edges {name} {
  if {$::horizontal($name)} {
    return $::x_edges
  }
  return $::y_edges
}
proc across_edges {name} {
  if {$::horizontal($name)} {
    return $::y_edges
  }
  return $::x_edges
}
proc bin_key {name along across} {
  if {$::horizontal($name)} {
    return $along,$across
  }
  return $across,$along
}

# Count the track length in each bin
puts "Counting tracks"
foreach name $layer_names {
  set across_list [across_edges $name]
  foreach {j _} [spans $across_list [lindex $across_list 0] [lindex $across_list end]] {
    set count [track_count $name [lindex $across_list $j] [lindex $across_list $j+1]]
    foreach {k length} [spans [along_edges $name] [lindex [along_edges $name] 0] [lindex [along_edges $name] end]] {
      set capacity($name,[bin_key $name $k $j]) [expr {$count * $length}]
      set blocked($name,[bin_key $name $k $j]) 0
    }
  }
}

# Collect the routing obstructions: macro obstructions, block obstructions and supply wires
proc placed_box {inst box} {
  set placed [$inst getBBox]
  set master [$inst getMaster]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {
      stop "macro [$inst getName] is rotated ([$inst getOrient])"
    }
  }
  return [list [expr {[$placed xMin] + $x0}] [expr {[$placed yMin] + $y0}] \
    [expr {[$placed xMin] + $x1}] [expr {[$placed yMin] + $y1}]]
}

set routing_obstructions {}
array set obstruction_count {macro 0 block 0 supply 0}
foreach inst $macros {
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [info exists horizontal([$layer getName])]} {
      lappend routing_obstructions [$layer getName] [placed_box $inst $box]
      incr obstruction_count(macro)
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [info exists horizontal([$layer getName])]} {
    lappend routing_obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr obstruction_count(block)
  }
}
set nets [$block getNets]
foreach net $nets {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {[info exists horizontal($name)]} {
        lappend routing_obstructions $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr obstruction_count(supply)
      }
    }
  }
}
puts "Routing obstructions: $obstruction_count(macro) macro, $obstruction_count(block) block,\
  $obstruction_count(supply) supply wires"

# Take out of the capacity the tracks that an obstruction blocks, which are those closer to it than the layer's
# spacing plus half its width
foreach {name box} $routing_obstructions {
  lassign $box x0 y0 x1 y1
  if {$horizontal($name)} {
    lassign [list $x0 $x1 $y0 $y1] along_low along_high across_low across_high
  } else {
    lassign [list $y0 $y1 $x0 $x1] along_low along_high across_low across_high
  }
  set low [expr {$across_low - $margin($name) + 1}]
  set high [expr {$across_high + $margin($name)}]
  set across_list [across_edges $name]
  foreach {j _} [spans $across_list $low $high] {
    set count [track_count $name [expr {max($low, [lindex $across_list $j])}] \
      [expr {min($high, [lindex $across_list $j+1])}]]
    if {$count == 0} {
      continue
    }
    foreach {k length} [spans [along_edges $name] $along_low $along_high] {
      incr blocked($name,[bin_key $name $k $j]) [expr {$count * $length}]
    }
  }
}
foreach key [array names capacity] {
  set capacity($key) [expr {max(0, $capacity($key) - $blocked($key))}]
}

# Add a straight run of wire to the demand of the bins that it crosses. Wrong-way runs count at their length too.
array set wrong_way {}
array set outside {}
proc add_run {name x0 y0 x1 y1} {
  global demand horizontal x_edges y_edges
  if {$y0 == $y1} {
    set row [bin_index $y_edges $y0]
    if {$row < 0} {
      incr ::outside($name) [expr {abs($x1 - $x0)}]
      return
    }
    foreach {column length} [spans $x_edges [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]] {
      incr demand($name,$column,$row) $length
    }
    if {!$horizontal($name)} {
      incr ::wrong_way($name) [expr {abs($x1 - $x0)}]
    }
  } else {
    set column [bin_index $x_edges $x0]
    if {$column < 0} {
      incr ::outside($name) [expr {abs($y1 - $y0)}]
      return
    }
    foreach {row length} [spans $y_edges [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] {
      incr demand($name,$column,$row) $length
    }
    if {$horizontal($name)} {
      incr ::wrong_way($name) [expr {abs($y1 - $y0)}]
    }
  }
}

# Choose the demand source: detailed wires where the signal nets have them, else global-route guides
set signal_nets {}
set wired 0
set guided 0
foreach net $nets {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_nets $net
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "Signal nets: [llength $signal_nets], $wired with detailed wires, $guided with global-route guides"
if {$wired > 0} {
  set source wires
} elseif {$guided > 0} {
  set source guides
} else {
  stop "no detailed wires and no global-route guides in $database"
}

# Decode the detailed wires into straight runs. A via keeps the point and changes the layer.
set guide_span 0
set done 0
if {$source eq "wires"} {
  puts "Demand from detailed wires"
  set decoder [odb::dbWireDecoder]
  set end_op $odb::dbWireDecoder_END_DECODE
  set point_op $odb::dbWireDecoder_POINT
  set extended_op $odb::dbWireDecoder_POINT_EXT
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  foreach net $signal_nets {
    if {[incr done] % 10000 == 0} {
      puts "  $done of [llength $signal_nets] nets"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set name ""
    set started 0
    while {[set op [$decoder next]] != $end_op} {
      if {$op == $point_op || $op == $extended_op} {
        if {$op == $point_op} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        if {$started && ($x != $last_x || $y != $last_y) && [info exists horizontal($name)]} {
          add_run $name $last_x $last_y $x $y
        }
        set last_x $x
        set last_y $y
        set started 1
      } elseif {$op in $path_ops} {
        set name [[$decoder getLayer] getName]
        set started 0
      } elseif {$op in $via_ops} {
        set name [[$decoder getLayer] getName]
      }
    }
  }
}

# Count each guide along its centre line, from the middle of its first gcell to the middle of its last. The guide's
# whole span would add one gcell a guide, which over-counts the many one-gcell guides at pins and vias.
if {$source eq "guides"} {
  puts "Demand from global-route guides"
  foreach net $signal_nets {
    if {[incr done] % 10000 == 0} {
      puts "  $done of [llength $signal_nets] nets"
    }
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {![info exists horizontal($name)]} {
        continue
      }
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      incr guide_span [expr {$horizontal($name) ? $width : $height}]
      if {$width > $height} {
        set y [expr {($y0 + $y1) / 2}]
        add_run $name [expr {$x0 + $height / 2}] $y [expr {$x1 - $height / 2}] $y
      } elseif {$height > $width} {
        set x [expr {($x0 + $x1) / 2}]
        add_run $name $x [expr {$y0 + $width / 2}] $x [expr {$y1 - $width / 2}]
      }
    }
  }
}

# Read the global router's own gcell map, where one was stored. Its capacity is the raw track count of a gcell edge,
# and its usage includes the tracks that obstructions and the layer adjustment take.
set gcell_grid [$block getGCellGrid]
set router_map 0
if {$gcell_grid ne "NULL"} {
  puts "Reading the global router's gcell map"
  set die [$block getDieArea]
  set grid_x [$gcell_grid getGridX]
  set grid_y [$gcell_grid getGridY]
  if {[$die xMax] > [lindex $grid_x end]} {
    lappend grid_x [$die xMax]
  }
  if {[$die yMax] > [lindex $grid_y end]} {
    lappend grid_y [$die yMax]
  }
  set gcell_columns {}
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    lappend gcell_columns [bin_index $x_edges [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]]
  }
  set gcell_rows {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    lappend gcell_rows [bin_index $y_edges [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]]
  }
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    set router_total(capacity,$name) 0
    set router_total(usage,$name) 0
    set router_total(overflow,$name) 0
    set router_total(cells,$name) 0
    set i 0
    foreach column $gcell_columns {
      set j 0
      foreach row $gcell_rows {
        set gcell_capacity [expr {round([$gcell_grid getCapacity $layer $i $j])}]
        set gcell_usage [expr {round([$gcell_grid getUsage $layer $i $j])}]
        set gcell_overflow [expr {max(0, $gcell_usage - $gcell_capacity)}]
        incr router_total(capacity,$name) $gcell_capacity
        incr router_total(usage,$name) $gcell_usage
        incr router_total(overflow,$name) $gcell_overflow
        if {$gcell_overflow > 0} {
          incr router_total(cells,$name)
        }
        if {$column >= 0 && $row >= 0} {
          incr router_capacity($name,$column,$row) $gcell_capacity
          incr router_usage($name,$column,$row) $gcell_usage
          incr router_overflow($name,$column,$row) $gcell_overflow
        }
        incr j
      }
      incr i
    }
  }
  set capacity_sum 0
  foreach name $layer_names {
    incr capacity_sum $router_total(capacity,$name)
  }
  set router_map [expr {$capacity_sum > 0}]
}
if {!$router_map} {
  puts "No global-route congestion map in the database"
}

# Sum a quantity over the bins of a region, with columns from first to last, from the array elements that carry
# the key prefix (a layer name for the routing arrays)
proc region_sum {array_name first last {prefix ""}} {
  upvar #0 $array_name values
  set sum 0
  for {set column $first} {$column <= $last} {incr column} {
    for {set row 0} {$row < $::bin_rows} {incr row} {
      if {[info exists values($prefix$column,$row)]} {
        set sum [expr {$sum + $values($prefix$column,$row)}]
      }
    }
  }
  return $sum
}

proc percent {part whole} {
  if {$whole <= 0} {
    return "-"
  }
  return [format "%.1f" [expr {100.0 * $part / $whole}]]
}

# Write one line a bin
file mkdir [file dirname $prefix]
set channel [open $prefix.tsv w]
set header {x0 y0 x1 y1 density}
foreach name $layer_names {
  lappend header usage_$name
}
lappend header usage_all router_usage router_overflow
puts $channel [join $header \t]
set ranking {}
for {set row 0} {$row < $bin_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set line [list [format %.3f [microns [lindex $x_edges $column]]] [format %.3f [microns [lindex $y_edges $row]]] \
      [format %.3f [microns [lindex $x_edges $column+1]]] [format %.3f [microns [lindex $y_edges $row+1]]]]
    set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0}]
    if {$free_area($key) > 0} {
      lappend line [format %.4f [expr {double($cells) / $free_area($key)}]]
    } else {
      lappend line "-"
    }
    set demand_sum 0
    set capacity_sum 0
    set worst_layer "-"
    set worst_usage -1
    set router_capacity_sum 0
    set router_usage_sum 0
    set router_overflow_sum 0
    foreach name $layer_names {
      set layer_demand [expr {[info exists demand($name,$key)] ? $demand($name,$key) : 0}]
      set layer_capacity $capacity($name,$key)
      incr demand_sum $layer_demand
      incr capacity_sum $layer_capacity
      if {$layer_capacity > 0} {
        set usage [expr {double($layer_demand) / $layer_capacity}]
        lappend line [format %.4f $usage]
        if {$usage > $worst_usage} {
          set worst_usage $usage
          set worst_layer $name
        }
      } else {
        lappend line "-"
      }
      if {$router_map && [info exists router_capacity($name,$key)]} {
        incr router_capacity_sum $router_capacity($name,$key)
        incr router_usage_sum $router_usage($name,$key)
        incr router_overflow_sum $router_overflow($name,$key)
      }
    }
    if {$capacity_sum > 0} {
      set usage_all [expr {double($demand_sum) / $capacity_sum}]
      lappend line [format %.4f $usage_all]
      lappend ranking [list $usage_all $column $row $worst_layer $worst_usage $router_overflow_sum]
    } else {
      lappend line "-"
    }
    if {$router_map && $router_capacity_sum > 0} {
      lappend line [format %.4f [expr {double($router_usage_sum) / $router_capacity_sum}]] $router_overflow_sum
    } else {
      lappend line "-" "-"
    }
    puts $channel [join $line \t]
  }
}
close $channel
puts "Wrote $prefix.tsv"

# Write the core, the west region and the macros for the picture
set channel [open $prefix.macros.tsv w]
puts $channel [join {kind name x0 y0 x1 y1} \t]
puts $channel [join [list core core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  format %.3f [microns $value]}]] \t]
puts $channel [join [list region west {*}[lmap value [list [$core xMin] [$core yMin] $west_edge [$core yMax]] {
  format %.3f [microns $value]}]] \t]
foreach inst $macros {
  set box [$inst getBBox]
  puts $channel [join [list macro [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [microns $value]}]] \t]
}
close $channel
puts "Wrote $prefix.macros.tsv"

# Table rule from the column widths
proc rule {args} {
  return [join [lmap width $args {string repeat = $width}] "  "]
}

# Print the areas of the core and the west region
set last_column [expr {$columns - 1}]
set last_west [expr {$west_columns - 1}]
set rule [rule 24 12 12]
puts ""
puts "Database: $database"
puts [format "Routing demand from %s" [expr {$source eq "wires" ? "detailed wires ($wired nets)" :
  "global-route guide centre lines ($guided nets)"}]]
puts ""
puts $rule
puts [format "%-24s  %12s  %12s" Placement Core {West region}]
puts $rule
set core_cells [region_sum cell_area 0 $last_column]
set west_cells [region_sum cell_area 0 $last_west]
set core_free [region_sum free_area 0 $last_column]
set west_free [region_sum free_area 0 $last_west]
puts [format "%-24s  %12.1f  %12.1f" {cell area (um2)} [expr {$core_cells / double($dbu * $dbu)}] \
  [expr {$west_cells / double($dbu * $dbu)}]]
puts [format "%-24s  %12.1f  %12.1f" {free area (um2)} [expr {$core_free / double($dbu * $dbu)}] \
  [expr {$west_free / double($dbu * $dbu)}]]
puts [format "%-24s  %12s  %12s" {density (%)} [percent $core_cells $core_free] [percent $west_cells $west_free]]
puts $rule

# Print the routing usage by layer
set rule [rule 6 11 11 8 11 11 8]
puts ""
puts $rule
puts [format "%-6s  %11s  %11s  %8s  %11s  %11s  %8s" Layer {Core demand} {capacity} {usage} {West demand} \
  {capacity} {usage}]
puts [format "%-6s  %11s  %11s  %8s  %11s  %11s  %8s" {} (um) (um) (%) (um) (um) (%)]
puts $rule
set sums {0 0 0 0}
foreach name [concat $layer_names all] {
  if {$name eq "all"} {
    lassign $sums core_demand core_capacity west_demand west_capacity
  } else {
    set core_demand [region_sum demand 0 $last_column $name,]
    set core_capacity [region_sum capacity 0 $last_column $name,]
    set west_demand [region_sum demand 0 $last_west $name,]
    set west_capacity [region_sum capacity 0 $last_west $name,]
    set sums [lmap sum $sums value [list $core_demand $core_capacity $west_demand $west_capacity] {
      expr {$sum + $value}}]
  }
  puts [format "%-6s  %11.0f  %11.0f  %8s  %11.0f  %11.0f  %8s" $name [microns $core_demand] \
    [microns $core_capacity] [percent $core_demand $core_capacity] [microns $west_demand] [microns $west_capacity] \
    [percent $west_demand $west_capacity]]
}
puts $rule
puts "Capacity: tracks from the [join [lsort -unique [lmap name $layer_names {set track_source($name)}]] { and }] in the\
  preferred direction, less macro obstructions and supply wires"
puts [format "The global router reserves a further %.0f%% of each layer's tracks (route_layer_adjustment)" \
  [expr {100 * $route_layer_adjustment}]]
set wrong_sum 0
foreach name [array names wrong_way] {
  incr wrong_sum $wrong_way($name)
}
puts [format "Wrong-way runs: %.0f um (%s%% of the demand)" [microns $wrong_sum] [percent $wrong_sum [lindex $sums 0]]]
set outside_sum 0
foreach name [array names outside] {
  incr outside_sum $outside($name)
}
puts [format "Runs outside the core (pins and margin): %.0f um, not binned" [microns $outside_sum]]
if {$source eq "guides"} {
  puts [format "Whole guide spans would give %.0f um, %s%% of the centre-line demand" [microns $guide_span] \
    [percent $guide_span [expr {[lindex $sums 0] + $outside_sum}]]]
}

# Print the global router's map by layer
if {$router_map} {
  set rule [rule 6 10 10 11 10 10 10]
  puts ""
  puts "Global router's gcell map (usage includes reserved tracks, overflow in tracks)"
  puts $rule
  puts [format "%-6s  %10s  %10s  %11s  %10s  %10s  %10s" Layer {Die usage} Overflow {Over gcells} {Core usage} \
    {West usage} {West over}]
  puts $rule
  set totals {0 0 0 0 0 0 0 0 0}
  foreach name [concat $layer_names all] {
    if {$name eq "all"} {
      lassign $totals die_capacity die_usage die_overflow die_cells core_capacity core_usage west_capacity west_usage \
        west_overflow
    } else {
      set die_capacity $router_total(capacity,$name)
      set die_usage $router_total(usage,$name)
      set die_overflow $router_total(overflow,$name)
      set die_cells $router_total(cells,$name)
      set core_capacity [region_sum router_capacity 0 $last_column $name,]
      set core_usage [region_sum router_usage 0 $last_column $name,]
      set west_capacity [region_sum router_capacity 0 $last_west $name,]
      set west_usage [region_sum router_usage 0 $last_west $name,]
      set west_overflow [region_sum router_overflow 0 $last_west $name,]
      set totals [lmap total $totals value [list $die_capacity $die_usage $die_overflow $die_cells $core_capacity \
        $core_usage $west_capacity $west_usage $west_overflow] {expr {$total + $value}}]
    }
    puts [format "%-6s  %10s  %10d  %11d  %10s  %10s  %10d" $name [percent $die_usage $die_capacity] $die_overflow \
      $die_cells [percent $core_usage $core_capacity] [percent $west_usage $west_capacity] $west_overflow]
  }
  puts $rule
}

# Print the worst bins by usage over all layers, in the whole core and in the west region
set ranking [lsort -real -decreasing -index 0 $ranking]
set west_ranking {}
foreach entry $ranking {
  if {[lindex $entry 1] < $west_columns} {
    lappend west_ranking $entry
  }
}
set rule [rule 11 17 17 8 13 8 8]
puts ""
puts $rule
puts [format "%-11s  %-17s  %-17s  %8s  %-13s  %8s  %8s" Worst {x (um)} {y (um)} Usage {Worst layer} Density Overflow]
puts $rule
foreach {label entries} [list core $ranking {west region} $west_ranking] {
  foreach entry [lrange $entries 0 4] {
    lassign $entry usage column row worst_layer worst_usage overflow
    set key $column,$row
    set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0}]
    set density [percent $cells $free_area($key)]
    if {$density ne "-"} {
      append density %
    }
    puts [format "%-11s  %-17s  %-17s  %7.1f%%  %-13s  %8s  %8s" $label \
      [format "%.2f-%.2f" [microns [lindex $x_edges $column]] [microns [lindex $x_edges $column+1]]] \
      [format "%.2f-%.2f" [microns [lindex $y_edges $row]] [microns [lindex $y_edges $row+1]]] \
      [expr {100 * $usage}] [format "%s %.1f%%" $worst_layer [expr {100 * $worst_usage}]] \
      $density [expr {$router_map ? $overflow : "-"}]]
  }
}
puts $rule
puts [format "Region usage done in %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
