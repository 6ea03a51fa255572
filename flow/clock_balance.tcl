# Clock branch balancing

# Return the nets from a cell's input up to the clock port, nearest first, without the port's own net
proc clock_upstream_nets {inst} {
  set nets {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set above [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$above getMaster] getName]]} {
      break
    }
    set net [[$above findITerm A] getNet]
  }
  return $nets
}

proc pin_latency {name corner} {
  return [lindex [latency_range clk [get_pins $name] $corner] 1]
}

proc manhattan_um {inst_a inst_b} {
  lassign [$inst_a getLocation] x0 y0
  lassign [$inst_b getLocation] x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# Put a buffer beside a net's driver, fed from that net, to drive one clock pin
proc feed_from {net iterm name} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$feed findITerm Y] connect $output
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  remove_unloaded_tree $old
  return $feed
}

# Remove the tree buffers that a move left without loads, up the tree
proc remove_unloaded_tree {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "Clock buffer [$inst getName] has no loads left and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Put a delay buffer in front of one clock pin. insert_buffer would legalize it at once, which crashes before the
# session has placed anything.
proc insert_pad {iterm name x y} {
  set block [ord::get_db_block]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set input [$iterm getNet]
  $iterm disconnect
  [$pad findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$pad findITerm Y] connect $output
  $iterm connect $output
}

# Take out a buffer and join its loads to its input net
proc remove_pad {name} {
  set block [ord::get_db_block]
  set pad [$block findInst $name]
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

# Estimate global-route parasitics after edits to the database. The placement estimate first clears the nets that the
# edits marked, which would otherwise stop the next repair with EST-0104.
proc refresh_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Balance each clock gate's branch to the ungated trunk of clk at SS on global-route wires. A late gate is fed by its
# own buffer from a net higher up the tree, chosen by an estimate of the feed's delay, and an early gate gets delay
# buffers in front of its clock pin. Rounds repeat with the new wires routed until every branch lies within the
# tolerance. The placement estimate cannot serve here, because it misses the detours of the nets that cross a macro
# column (r14: clkbuf_leaf_5_clk 54 ps estimated, 103 ps routed, which made the update unit's branch 70 ps late).
proc balance_clock_branches {tolerance rounds} {
  global clock_pad_delay clock_feed_delay clock_feed_delay_per_um clock_delay_buffer
  set block [ord::get_db_block]
  set state {}
  for {set round 1} {$round <= $rounds} {incr round} {
    refresh_parasitics
    set branches [clock_branches]
    set trunk [mean_latency clk [lmap entry [dict get $branches "clk trunk"] {lindex $entry 0}] ss]
    set edits 0
    global_route -start_incremental
    foreach kind [lsort [dict keys $branches]] {
      if {![string match "gate *" $kind]} {
        continue
      }
      set name [string range $kind 5 end]
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      if {[lindex [clock_branch $clock_pin] 0] ne "port clk"} {
        continue
      }
      set latency [mean_latency clk [lmap entry [dict get $branches $kind] {lindex $entry 0}] ss]
      set error [expr {$latency - $trunk}]
      if {![dict exists $state $name]} {
        dict set state $name [dict create pads {} feed "" id [dict size $state]]
      }
      set pads [dict get $state $name pads]
      set id [dict get $state $name id]
      puts [format "Round %d: %s %.1f ps at SS, %+.1f ps from the trunk, %d delay buffers%s" $round $name $latency \
        $error [llength $pads] [expr {[dict get $state $name feed] eq "" ? "" : ", fed by [dict get $state $name feed]"}]]
      if {abs($error) <= $tolerance} {
        continue
      }

      # Leave a gate that one delay buffer moved across the window, or it would swing back and forth
      set last [expr {[dict exists $state $name last] ? [dict get $state $name last] : ""}]
      if {($last eq "add" && $error > 0 && $error < $clock_pad_delay) ||
          ($last eq "remove" && $error < 0 && -$error < $clock_pad_delay)} {
        puts "Round $round: $name stays, one delay buffer would move it across the window"
        continue
      }
      if {$error > 0 && [llength $pads] > 0} {
        # Take back delay buffers first
        set count [expr {min([llength $pads], max(1, int(round($error / $clock_pad_delay))))}]
        for {set index 0} {$index < $count} {incr index} {
          remove_pad [lindex $pads end]
          set pads [lrange $pads 0 end-1]
        }
        dict set state $name pads $pads
        dict set state $name last remove
        incr edits
      } elseif {$error > 0} {
        # Feed the gate from higher up, from the lowest net whose estimated arrival meets the target
        set feed [dict get $state $name feed]
        set start [expr {$feed eq "" ? [[[$clock_pin getNet] getFirstOutput] getInst] : [$block findInst $feed]}]
        set candidates [clock_upstream_nets $start]
        if {$feed ne ""} {
          set candidates [lrange $candidates 1 end]
        }
        set target [expr {[pin_latency $name/CLK ss] - $error}]
        set chosen ""
        foreach net $candidates {
          set driver [[$net getFirstOutput] getInst]
          set estimate [expr {[pin_latency [$driver getName]/Y ss] + $clock_feed_delay \
            + $clock_feed_delay_per_um * [manhattan_um $driver $gate]}]
          set chosen $net
          if {$estimate <= $target + $tolerance} {
            break
          }
        }
        if {$chosen eq ""} {
          puts "Warning: $name has no net above its clock driver to feed from"
          continue
        }
        if {$feed eq ""} {
          set feed clock_balance_feed_$id
          feed_from $chosen $clock_pin $feed
          dict set state $name feed $feed
        } else {
          set feed_inst [$block findInst $feed]
          set old [[$feed_inst findITerm A] getNet]
          [$feed_inst findITerm A] disconnect
          [$feed_inst findITerm A] connect $chosen
          lassign [[[$chosen getFirstOutput] getInst] getLocation] x y
          $feed_inst setLocation $x $y
          remove_unloaded_tree $old
        }
        puts "Round $round: $name fed by $feed from [$chosen getName]"
        dict set state $name last feed
        incr edits
      } else {
        # Add delay buffers beside the gate
        set count [expr {max(1, int(round(-$error / $clock_pad_delay)))}]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set pad clock_balance_pad_${id}_[llength $pads]
          insert_pad $clock_pin $pad $x $y
          lappend pads $pad
        }
        dict set state $name pads $pads
        dict set state $name last add
        incr edits
      }
    }
    if {$edits == 0} {
      global_route -end_incremental
      refresh_parasitics
      puts "Round $round: every clock gate's branch lies within $tolerance ps of the trunk"
      return
    }
    detailed_placement
    global_route -end_incremental
  }
  refresh_parasitics
  puts "Warning: clock branches still being balanced after $rounds rounds"
}
