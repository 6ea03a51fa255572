# SRAM clock chains of release 2.1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root [$block findInst macro_clock_root]
if {$root eq "NULL"} {
  error "MACRO CLOCKS FAILED: no macro_clock_root"
}
lassign [$root getLocation] root_x root_y

# Return the chain's delay buffers from the root side, traced up from its first repeater
proc chain_pads {first root} {
  set pads {}
  set inst $first
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "MACRO CLOCKS FAILED: [$inst getName] has an undriven input"
    }
    set inst [$driver getInst]
    if {$inst eq $root} {
      return $pads
    }
    if {![string match macro_clock_*_delay_* [$inst getName]]} {
      error "MACRO CLOCKS FAILED: [$inst getName] lies between the root and a first repeater"
    }
    set pads [linsert $pads 0 $inst]
  }
}

# Remove a pad, joining its input net to its loads
proc remove_pad {pad} {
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
}

# Collect the chains
set chains {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^macro_clock_.+_1$} $name] && ![string match *_delay_* $name]} {
    lappend chains $name
  }
}
set chains [lsort $chains]

# Take the delay buffers out of the chains in macro_clock_unpadded. The tile macros' write paths from the copy engine
# kept over 330 ps of setup slack at the clock tree stage while their inputs took the most SRAM hold buffers, so an
# earlier clock there costs nothing and removes hold repair.
set removed 0
foreach name $chains {
  regexp {^macro_clock_(.+)_1$} $name -> column
  if {$column ni $macro_clock_unpadded} {
    continue
  }
  foreach pad [chain_pads [$block findInst $name] $root] {
    remove_pad $pad
    incr removed
  }
}
puts "Delay buffers taken out of [llength $macro_clock_unpadded] SRAM clock chains: $removed"

# Spread the remaining delay buffers. The stage pads each chain at its first repeater, so three chains that leave the
# root together put up to 13 clock cells within 5 um, and in release 2.0 the grid's worst drop lay on such a cluster.
# Each pad moves, in its order in the chain, to an even step along the chain's own path from the root to its first
# repeater (x first, as the repeaters run), with the chains 1.08 um apart. The detailed placement that follows
# legalizes them.
proc spread_chain {name offset} {
  global block root_x root_y
  set first [$block findInst $name]
  set pads [chain_pads $first [$block findInst macro_clock_root]]
  lassign [$first getLocation] end_x end_y
  set run [expr {abs($end_x - $root_x)}]
  set length [expr {$run + abs($end_y - $root_y)}]
  set count [llength $pads]
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / ($count + 1)}]
    if {$distance <= $run} {
      set x [expr {$root_x + ($end_x > $root_x ? $distance : -$distance)}]
      set y [expr {$root_y + $offset}]
    } else {
      set x [expr {$end_x + $offset}]
      set y [expr {$root_y + ($end_y > $root_y ? 1 : -1) * ($distance - $run)}]
    }
    [lindex $pads [expr {$step - 1}]] setLocation [expr {round($x)}] [expr {round($y)}]
  }
  return $pads
}

# Spread each chain, and take a pad out again while the chain comes more than half a pad's delay after its target,
# because a pad that drives a share of the chain's wire adds about 5 to 14 ps over one beside the repeater (a pad
# gives about 28 ps at SS)
set pad_delay 28
set offset_step [expr {round(1.08 * $dbu)}]
set index 0
foreach name $chains {
  regexp {^macro_clock_(.+)_1$} $name -> column
  set offset [expr {($index - [llength $chains] / 2) * $offset_step}]
  set pads [spread_chain $name $offset]
  set pins [dict get $::column_pins $column]
  set target [dict get $::column_targets $column]
  estimate_parasitics -placement
  while {[llength $pads] > 0 && [mean_latency clk $pins ss] - $target > $pad_delay / 2.0} {
    remove_pad [lindex $pads end]
    set pads [spread_chain $name $offset]
    estimate_parasitics -placement
  }
  puts [format "SRAM column %s: %d delay buffers spread over the chain, %.1f ps at SS against %.1f ps" $column \
    [llength $pads] [mean_latency clk $pins ss] $target]
  incr index
}
