# Layout checks against the floorplan and scan targets

source flow/open.tcl
set_thread_count 3
set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization and aspect ratio of the core
# Fill and decap (CORE_SPACER) and taps are left out, so a filled database reads as its placed one.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set ratio [expr {$core_height / $core_width}]
puts [format "Core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $ratio [expr {100 * $used}]]
if {abs($ratio - $aspect_ratio) > 0.03 * $aspect_ratio} {
  fail [format "aspect ratio %.3f is not %.2f" $ratio $aspect_ratio]
}
if {$used < $utilization - 0.04 || $used > $place_max_utilization} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * ($utilization - 0.04)}] [expr {100 * $place_max_utilization}]]
}

# SLVT share of the cells, with fill, decap and taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $max_slvt_share * $cells} {
  fail [format "SLVT cells are %.1f%% of the cells, more than %.0f%%" [expr {100.0 * $slvt / $cells}] [expr {100 * $max_slvt_share}]]
}

# Macro orientation, and no cell inside a macro's keep-out
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro [$inst getName] has orientation [$inst getOrient]"
    }
  }
}
foreach macro $macros {
  set keep [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
        [$box xMin] <= [$keep xMin] - $halo && [$box yMin] <= [$keep yMin] - $halo &&
        [$box xMax] >= [$keep xMax] + $halo && [$box yMax] >= [$keep yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro [$macro getName] has no keep-out of $macro_halo um"
  }
}

# Cells keep out of the macro halos once they are legalized, from detailed placement on
set legal [expr {![regexp {^[1-5]_} $stage]}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$legal || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie in macro keep-outs"
}

# Pin sides and layers
set die [$block getDieArea]
set sides {query_ left commit_ left cost_ left dma_ top}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side bottom
  foreach {prefix edge} $sides {
    if {[string match $prefix* $name]} {
      set side $edge
    }
  }
  set found 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr found
      set layer [[$box getTechLayer] getName]
      if {$layer ni [list $pins_horizontal_layer $pins_vertical_layer]} {
        fail "pin $name is on $layer"
      }
      set at [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $at $side]} {
        fail "pin $name is not on the $side edge"
      }
    }
  }
  if {$found == 0} {
    fail "pin $name is not placed"
  }
}

# Routing and supply pin layers
if {[lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
  fail "signal or clock routing reaches beyond M7"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[llength $pin_layers] == 0 || [lsort -unique $pin_layers] ne "M9"} {
      fail "supply [$net getName] has pins on [lsort -unique $pin_layers], not M9"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
      fail "signal [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# No supply via through M6 in the query macros' write-data band
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set band_low [lindex $write_band 0]
set band_high [lindex $write_band 1]
set stacked 0
foreach macro $macros {
  if {![string match u_cdf_query* [$macro getName]]} {
    continue
  }
  set box [$macro getBBox]
  set low [expr {[$box yMin] + round($band_low * $dbu)}]
  set high [expr {[$box yMin] + round($band_high * $dbu)}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || "M6" ni [via_layers $shape]} {
          continue
        }
        if {[$shape yMax] > $low && [$shape yMin] < $high && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]} {
          incr stacked
        }
      }
    }
  }
}
if {$stacked > 0} {
  fail "$stacked supply vias on M6 lie in the query macros' write-data band"
}

# Scan chains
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
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

# Follow a scan net through buffers to the next scan flop, and return the flop and the net that it drives. last_net
# keeps the last net with a port.
proc next_scan_flop {net} {
  global last_net
  set last_net $net
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} {
      set last_net $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst [[$inst findITerm QN] getNet]]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list NULL NULL]
}

# Trace each chain
set stitched 0
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set order {}
  while {$net ne "NULL"} {
    lassign [next_scan_flop $net] flop net
    if {$flop eq "NULL"} {
      break
    }
    lappend order [$flop getName]
    lappend clocks [clock_port [$flop findITerm CLK]]
    if {[llength $order] > $scan_flops} {
      break
    }
  }
  set net $last_net
  set ends_at_port [expr {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0}]
  if {[llength $order] == 0 || !$ends_at_port} {
    fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    continue
  }
  incr chains
  incr stitched [llength $order]
  if {[llength [lsort -unique $clocks]] != 1} {
    fail "scan chain $chain mixes clocks [lsort -unique $clocks]"
  }
  foreach end [list [lindex $order 0] [lindex $order end]] {
    if {[string match $reset_pin_stage $end]} {
      fail "scan chain $chain ends on the reset pin stage $end"
    }
  }
  puts "Scan chain $chain: [llength $order] flops on [lindex $clocks 0]"
}
if {$chains != $scan_chains} {
  fail "$chains of $scan_chains scan chains are stitched"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
}

# Give the verdict
if {$failures > 0} {
  puts "CHECK LAYOUT FAILED: $failures problems"
  exit 1
}
puts "CHECK LAYOUT PASSED"
