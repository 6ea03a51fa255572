# Scan shift simulation

package require json
source flow/settings.tcl
set_thread_count 3
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
file mkdir $checks_dir
set failures 0

proc stop {message} {
  puts "SCAN SHIFT FAILED: $message"
  exit 1
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the netlist, or write one from a database
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set netlist $::env(NETLIST)
  if {![file exists $netlist]} {
    stop "no netlist $netlist"
  }
  puts "Reading $netlist"
  suppress_message ORD 2011
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
} elseif {[info exists ::env(DB)] && $::env(DB) ne ""} {
  if {![file exists $::env(DB)]} {
    stop "no database $::env(DB)"
  }
  puts "Reading $::env(DB)"
  read_db $::env(DB)
  set netlist $checks_dir/[file rootname [file tail $::env(DB)]].v
  write_verilog $netlist
  puts "Wrote $netlist"
} else {
  stop "set NETLIST or DB"
}
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the scan inputs and scan outputs that a net reaches through buffers and inverters, each with its inversion
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [output_net $inst] $inverted
      } elseif {[regexp {^INV} $master]} {
        lappend pending [output_net $inst] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 200} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock, and fail any flop without a scan input
set scan_flops {}
set clock_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL"} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      fail "scan flop [$inst getName] has no clock port"
    }
    dict set clock_of $inst $port
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "flop [$inst getName] ($master) has no scan input"
  }
}
puts "Scan flops: [llength $scan_flops]"
if {[llength $scan_flops] == 0} {
  stop "the netlist has no scan flop"
}

# Find each reset pipeline's first register, the flop that samples the reset pin
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
if {![file exists $design_file]} {
  stop "no design file $design_file"
}
set design_json [json::json2dict [read [open $design_file]]]
set reset_ports [list [dict get $design_json reset port]]
foreach reset [dict get $design_json more_resets] {
  lappend reset_ports [dict get $reset port]
}
set pin_stages {}
foreach port $reset_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "no reset port $port"
  }
  set pending [list [$bterm getNet]]
  set stages {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
        lappend stages [$inst getName]
      }
    }
  }
  if {[llength $stages] == 0} {
    stop "reset port $port reaches no register"
  }
  puts "Reset $port is first registered in [join $stages {, }]"
  lappend pin_stages {*}$stages
}

# Trace each chain from scan_in through SI and QN to scan_out
set lengths {}
set inversions {}
set chain_of {}
set config_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set order {}
  set last "scan_in\[$chain\]"
  while {1} {
    set flops {}
    set ports {}
    foreach item [scan_loads $net] {
      lassign $item kind object parity
      if {$kind eq "flop"} {
        lappend flops [list $object $parity]
      } else {
        lappend ports [list $object $parity]
      }
    }
    if {[llength $flops] > 1} {
      fail "chain $chain forks after $last into [llength $flops] scan inputs"
      break
    }
    if {[llength $flops] == 1} {
      lassign [lindex $flops 0] flop parity
      if {[llength $ports]} {
        fail "port [lindex $ports 0 0] taps chain $chain after $last"
      }
      if {[dict exists $chain_of $flop]} {
        fail "chain $chain reaches [$flop getName] again, which is on chain [dict get $chain_of $flop]"
        break
      }
      dict set chain_of $flop $chain
      lappend order $flop
      set last [$flop getName]
      set inverted [expr {!($inverted ^ $parity)}]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain is cut at the unconnected QN of $last"
        break
      }
      continue
    }
    if {[llength $ports] != 1 || [lindex $ports 0 0] ne "scan_out\[$chain\]"} {
      fail "chain $chain is cut after $last, which reaches [expr {[llength $ports] ? [lmap port $ports {lindex $port 0}] : {no scan input or port}}]"
      set order {}
      break
    }
    set inverted [expr {$inverted ^ [lindex $ports 0 1]}]
    break
  }
  if {[llength $order] == 0} {
    continue
  }

  # Check the chain's clocks and ends
  set clocks [lsort -unique [lmap flop $order {dict get $clock_of $flop}]]
  if {[llength $clocks] != 1} {
    fail "chain $chain mixes clocks $clocks"
  }
  if {$scan_cfg_clock in $clocks} {
    lappend config_chains $chain
  }
  foreach end [list [lindex $order 0] [lindex $order end]] {
    if {[$end getName] in $pin_stages} {
      fail "chain $chain ends on the reset pipeline's first register [$end getName]"
    }
  }
  dict set lengths $chain [llength $order]
  dict set inversions $chain $inverted
  puts [format "Chain %2d: %5d flops on %s, %s" $chain [llength $order] [join $clocks ,] [expr {$inverted ? "inverting" : "not inverting"}]]
}

# Check that the chains cover every scan flop, and that the cfg_clk flops form the last chain, as the shift
# constraints time it
if {[dict size $lengths] != $scan_chains} {
  fail "[dict size $lengths] of $scan_chains chains run from scan_in to scan_out"
}
set stitched [expr {[dict size $lengths] ? [tcl::mathop::+ {*}[dict values $lengths]] : 0}]
if {$stitched != [llength $scan_flops]} {
  fail "$stitched of [llength $scan_flops] scan flops are on a chain"
}
if {$config_chains ne [expr {$scan_chains - 1}]} {
  fail "the $scan_cfg_clock flops are on chains {$config_chains}, not on chain [expr {$scan_chains - 1}] alone"
}
if {$failures > 0} {
  stop "$failures problems in the chains"
}

# Write the chains for the bench
set header $checks_dir/scan_chains.svh
set channel [open $header w]
puts $channel "localparam int CHAINS = $scan_chains;"
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}[dict values $lengths]];"
foreach {name table} [list chain_length $lengths chain_inverted $inversions] {
  puts $channel "function automatic int ${name}(input int chain);"
  puts $channel "  case (chain)"
  dict for {chain value} $table {
    puts $channel "    $chain: return $value;"
  }
  puts $channel "    default: return 0;"
  puts $channel "  endcase"
  puts $channel "endfunction"
}
close $channel

# Build the bench with the cell and macro models
set cell_models [expr {[info exists ::env(CELL_MODELS)] ? $::env(CELL_MODELS) : "$checks_dir/cells"}]
set models [glob -nocomplain $cell_models/*.v]
if {[llength $models] == 0} {
  stop "no cell models in $cell_models"
}
foreach name $macro_names {
  if {![file exists tb/models/$name.sv]} {
    stop "no model tb/models/$name.sv"
  }
  lappend models tb/models/$name.sv
}
set image $checks_dir/scan_shift.vvp
file delete $image
puts "Compiling the bench"
if {[catch {exec iverilog -g2012 -o $image -I $checks_dir -s scan_shift_tb tb/scan_shift_tb.sv $netlist {*}$models 2>@1} message]} {
  puts $message
  stop "iverilog failed"
}

# Run the shift, and pass only on the bench's own verdict
set time_limit [expr {[info exists ::env(SIMULATION_LIMIT)] ? $::env(SIMULATION_LIMIT) : 3600}]
puts "Simulating, with a limit of $time_limit s"
set channel [open "| timeout $time_limit vvp -n $image 2>@1" r]
set verdict ""
while {[gets $channel line] >= 0} {
  puts $line
  if {[regexp {^SCAN SHIFT (PASSED|FAILED)} $line]} {
    set verdict $line
  }
}
if {[catch {close $channel} message]} {
  stop "the simulation ended abnormally or ran out of time: $message"
}
if {![string match "SCAN SHIFT PASSED*" $verdict]} {
  stop [expr {$verdict eq "" ? "the bench gave no verdict" : "the bench found a fault"}]
}
puts "Chain lengths: [join [dict values $lengths] {, }]"
puts "SCAN SHIFT PASSED: $scan_chains chains, $stitched flops"
