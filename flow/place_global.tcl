# Global placement and scan stitching

source flow/open.tcl
open_stage 3_power
read_constraints
set block [ord::get_db_block]

# Remove the synthesis buffers, which timing-driven placement would otherwise take out one by one
remove_buffers

# Place once without the pins, then place the pins near their logic and place again for timing. Pins that a pin
# script placed at the floorplan stay there.
global_placement -skip_io -density $place_density
if {$pin_script eq ""} {
  place_pins -hor_layers $pins_horizontal_layer -ver_layers $pins_vertical_layer -corner_avoidance 4 -min_distance 0.2
}
global_placement -timing_driven -density $place_density

# Find the clock port behind a clock pin, through clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Sort the scan flops by clock. Chains never mix clocks, and the cfg_clk flops form the last chain.
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  # A flop is gated when a clock gate, not the port, drives its clock pin
  set clock_net [[$inst findITerm CLK] getNet]
  set gated [expr {[llength [$clock_net getBTerms]] == 0}]
  set branch [expr {$gated ? [[[$clock_net getFirstOutput] getInst] getName] : ""}]
  set entry [list $inst $x $y [$inst getName] $gated $branch]
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend core_flops $entry}
    cfg_clk {lappend config_flops $entry}
    default {error "scan flop [$inst getName] has no clock port"}
  }
}
puts "Scan flops on clk: [llength $core_flops], on cfg_clk: [llength $config_flops]"

# Order one column of flops up its west half and down its east half, so that the chain starts and ends in the south
proc column_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $up $down]
}

# Order a column's flops clock branch by clock branch, the ungated ones first. A shift path between two branches
# needs hold repair wherever their clocks differ, and in r17 such links took 4,390 hold buffers against 135 on the
# links within a branch. Each branch starts and ends in the south, so the links between branches stay short.
proc branch_order {flops} {
  set branches {}
  foreach entry $flops {
    dict lappend branches [lindex $entry 5] $entry
  }
  set order {}
  foreach branch [lsort [dict keys $branches]] {
    lappend order {*}[column_order [dict get $branches $branch]]
  }
  return $order
}

# Cut the clk flops into vertical columns of equal count, one chain each, west to east
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [branch_order [lrange $core_flops $first $last]]
}
lappend chains [branch_order $config_flops]

# Start and end each chain on an ungated flop of its clock's trunk, and never on a reset pipeline's first register.
# A chain's last flop drives scan_out and its first takes scan_in, so both are port registers in the functional mode
# and must keep the trunk's clock latency. A gated branch can reach its flops tens of ps later (r16: the update
# unit's branch 67 ps after the trunk at SS, which put six chain ends over the port skew limit). Ungated flops are
# scarce in some columns, so each end takes the nearest unused one from any chain of the same clock.
proc trunk_end {entry} {
  global reset_pin_stage
  return [expr {![lindex $entry 4] && ![string match $reset_pin_stage [lindex $entry 3]]}]
}

proc trunk_chain_ends {chains first last} {
  set used {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    foreach end {first last} {
      set order [lindex $chains $chain]
      set position [expr {$end eq "first" ? 0 : [llength $order] - 1}]
      set entry [lindex $order $position]
      if {[trunk_end $entry]} {
        dict set used [lindex $entry 3] 1
        continue
      }

      # Find the nearest unused trunk flop of these chains
      set best ""
      set best_distance 0
      for {set other $first} {$other <= $last} {incr other} {
        foreach candidate [lindex $chains $other] {
          if {![trunk_end $candidate] || [dict exists $used [lindex $candidate 3]]} {
            continue
          }
          set distance [expr {abs([lindex $candidate 1] - [lindex $entry 1]) + abs([lindex $candidate 2] - [lindex $entry 2])}]
          if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
            set best_chain $other
          }
        }
      }
      if {$best eq ""} {
        error "scan chain $chain has no ungated flop left for its $end end"
      }

      # Move it from its chain to this end
      set source [lindex $chains $best_chain]
      set index [lsearch -exact -index 3 $source [lindex $best 3]]
      lset chains $best_chain [lreplace $source $index $index]
      set order [lindex $chains $chain]
      if {$end eq "first"} {
        set order [linsert $order 0 $best]
      } else {
        lappend order $best
      }
      lset chains $chain $order
      dict set used [lindex $best 3] 1
      puts [format "Scan chain %d: %s %s end, %.1f um from %s" $chain [lindex $best 3] $end \
        [ord::dbu_to_microns $best_distance] [lindex $entry 3]]
    }
  }
  return $chains
}

# Remove a tie cell or buffer that drives nothing any more
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Put trunk flops at the chain ends
set chains [trunk_chain_ends $chains 0 [expr {$core_chains - 1}]]
set chains [trunk_chain_ends $chains $core_chains $core_chains]

# Stitch each chain from scan_in to scan_out through SI and QN
set chain 0
foreach order $chains {
  if {[llength $order] == 0} {
    error "scan chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # Rename a tie net that still bears the port's name, or a netlist written later drives the port twice
  if {$tied ne "NULL" && [$tied getName] eq [$scan_out getName]} {
    $tied rename "scan_tie_low_$chain"
  }
  remove_dead_driver $tied
  puts "Scan chain $chain: [llength $order] flops"
  incr chain
}

# Buffer every port that carries a signal, now that the chains have their scan ports. Each buffer is placed at its
# pin, and the net between them is held dont_touch, so that timing repair cannot remove the buffer and leave the port
# on logic. The clocks get the tree's root buffers, and unread inputs and tied outputs have nothing to buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set ports 0
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr ports
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $port_buffer} {
    $net setDoNotTouch 1
    incr buffered
  }
}
puts "Buffered ports: $buffered of $ports"

# Return the chain of inverters and buffers between a port buffer's input and the register behind it, port side
# first, with the count of the chain's nets that have loads besides the chain, or "" where logic lies between
proc port_chain {port_buffer} {
  set chain {}
  set shared 0
  set net [[$port_buffer findITerm A] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list $chain $shared $inst $net]
    }
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return ""
    }
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
      incr shared
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Give each output port whose register drives it through inverters or buffers that also drive other loads a copy of
# that chain of its own, fed from the register's output, beside the original cells. The shared load spread a port's
# early and late arrivals apart at FF, so that the block's FF model lay over 15 ps from the earliest arrival
# (four-pipe derivative r23: dma_out_valid and query_ready, each behind an INVx1 with six other loads).
proc own_port_paths {} {
  set block [ord::get_db_block]
  set copied 0
  set chains 0
  set at_register {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::port_buffer} {
      continue
    }
    set port_buffer [$driver getInst]
    set found [port_chain $port_buffer]
    if {$found eq ""} {
      continue
    }
    lassign $found chain shared register register_net
    if {$shared == 0} {
      continue
    }
    if {[llength $chain] == 0} {
      lappend at_register [$bterm getName]
      continue
    }
    set base "port_path_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set net $register_net
    set index 0
    foreach inst [lreverse $chain] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] ${base}_$index]
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $net
      set net [odb::dbNet_create $block ${base}_${index}_out]
      [$copy findITerm Y] connect $net
      incr copied
    }
    set input [$port_buffer findITerm A]
    $input disconnect
    $input connect $net
    incr chains
  }
  puts "Outputs given a driver chain of their own: $chains ($copied cells)"
  puts "Outputs whose register output is shared with no cell between: [llength $at_register] $at_register"
}
if {$own_port_paths} {
  own_port_paths
}

# Connect the supplies of the buffers that placement added
global_connect

flow_hook place_global
write_db $build_dir/4_place_global.odb
