# ECO 1 netlist edit

source flow/open.tcl
source flow/route_eco.tcl
set start_dir $::env(START_DIR)
read_db $start_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir

# Time the released database on its own parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $start_dir/final.spef
}
set ::clock_tree_built 1
read_constraints

# The ten ports, each with its unit's register and the reset pipeline that closes it
set ports {
  query_ready   u_query_unit.query_ready$_SDFF_PN0_          core
  commit_ready  u_commit_unit.commit_ready$_SDFF_PN0_        core
  dma_in_ready  u_copy_engine.dma_in_ready$_SDFF_PN0_        core
  cost_valid    u_cost_accumulator.cost_valid$_SDFFE_PN0P_   core
  dma_out_valid u_copy_engine.dma_out_valid$_SDFFE_PN0P_     core
  axil_awready  u_axil_regs.axil_awready$_SDFF_PN0_          cfg
  axil_wready   u_axil_regs.axil_wready$_SDFF_PN0_           cfg
  axil_arready  u_axil_regs.axil_arready$_SDFF_PN0_          cfg
  axil_bvalid   u_axil_regs.axil_bvalid$_SDFFE_PN0P_         cfg
  axil_rvalid   u_axil_regs.axil_rvalid$_SDFFE_PN0P_         cfg
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return each net's pins by net id, with the master and place of the instance that holds each pin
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

# Remove the fillers within a few microns of a point, so that a new cell finds free sites there
proc clear_fill {x y} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 4.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
      odb::dbInst_destroy $inst
    }
  }
}

# Place a new cell at a point, for the detailed placer to legalize
proc place_at {inst x y} {
  clear_fill $x $y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Note the pins and the cells before the edit
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental

# Find the middle stage of each reset pipeline at its leaf register's D pin
set next(core) [[[find_inst {u_core_reset.reset_n[0]$_DFF_P_}] findITerm D] getNet]
set next(cfg) [[[find_inst {u_cfg_reset.reset_n[0]$_DFF_P_}] findITerm D] getNet]
puts "Leaves' next value: [$next(core) getName] (core), [$next(cfg) getName] (configuration)"

# Buffer the core's middle stage up to the port registers, which lie 120 to 215 um from it. One buffer sits by the
# pipeline and one among the registers near the west and north edges.
set source [[driver $next(core)] getInst]
lassign [$source getLocation] sx sy
set near [odb::dbInst_create $block $buffer_master eco1_core_reset_next_buffer]
set near_net [odb::dbNet_create $block eco1_core_reset_next]
[$near findITerm A] connect $next(core)
[$near findITerm Y] connect $near_net
place_at $near $sx $sy
set far [odb::dbInst_create $block $buffer_master eco1_core_reset_next_far_buffer]
set far_net [odb::dbNet_create $block eco1_core_reset_next_far]
[$far findITerm A] connect $near_net
[$far findITerm Y] connect $far_net
set next(core) $far_net

# Gate each register's next value with the leaves' next value
set far_x {}
set far_y {}
foreach {port flop domain} $ports {
  set register [find_inst $flop]
  set data [$register findITerm D]
  set old_net [$data getNet]
  set gate [odb::dbInst_create $block $gate_master eco1_${port}_gate]
  set new_net [odb::dbNet_create $block eco1_${port}_next]
  $data disconnect
  $data connect $new_net
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $next($domain)
  [$gate findITerm Y] connect $new_net
  lassign [$register getLocation] x y
  place_at $gate $x $y
  if {$domain eq "core"} {
    lappend far_x $x
    lappend far_y $y
  }
  puts "Register $flop now takes [$old_net getName] AND [$next($domain) getName]"
}

# Place the far buffer among the core registers, at the median of their places
set middle [expr {[llength $far_x] / 2}]
place_at $far [lindex [lsort -integer $far_x] $middle] [lindex [lsort -integer $far_y] $middle]

# Return the first AND gate on the path back from a port through buffers
proc port_gate {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no AND gate behind $port"
}

# Return whether a net comes from a register through buffers and inverters
proc from_register {net register} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return 0
    }
    set inst [$iterm getInst]
    if {$inst eq $register} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Return the net behind the buffers that a net shares with other loads
proc behind_shared_buffers {net} {
  while {[llength [$net getITerms]] > 2 && [set iterm [driver $net]] ne ""
         && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return $net
}

# Remove the port gates, handing their loads to the register side. Where the gate shared a buffer with the unit's
# other loads (19 on commit_ready's), the port takes the net ahead of that buffer, because the shared load spread the
# port's early and late arrivals 16 ps apart at FF. A buffer that fed the gate alone stays, since it holds the port's
# hold slack (axil_awready fell from +6.7 to +3.5 ps without its hold buffer).
set reset_nets {}
foreach {port flop domain} $ports {
  set gate [port_gate $port]
  set register [find_inst $flop]
  set unit_net ""
  set reset_net ""
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    if {[from_register $net $register]} {
      set unit_net $net
    } else {
      set reset_net $net
    }
  }
  if {$unit_net eq "" || $reset_net eq ""} {
    error "cannot tell the register side of [$gate getName] at $port"
  }
  set unit_net [behind_shared_buffers $unit_net]
  set out_net [[$gate findITerm Y] getNet]
  set keep [$out_net isDoNotTouch]
  $out_net setDoNotTouch 0
  $unit_net setDoNotTouch 0
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate} {
      set inst_keep [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $unit_net
      $inst setDoNotTouch $inst_keep
    }
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $unit_net
  }
  $unit_net setDoNotTouch $keep
  puts "Port $port: [$gate getName] removed, [$unit_net getName] drives its loads"
  $gate setDoNotTouch 0
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $out_net
  lappend reset_nets [$reset_net getName]
}

# Remove the reset buffers that lost every load
set removed_buffers 0
while {[llength $reset_nets]} {
  set net [$block findNet [lindex $reset_nets 0]]
  set reset_nets [lrange $reset_nets 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  set iterm [driver $net]
  if {$iterm eq "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$iterm getInst]
  set input [[$buffer findITerm A] getNet]
  puts "Reset buffer [$buffer getName] has no load: removed"
  $buffer setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend reset_nets [$input getName]
  incr removed_buffers
}
puts "Reset buffers removed: $removed_buffers"

# Legalize the new cells only, with every other cell locked so that its wires can stay
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report where the new cells landed
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts [format "New cell %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Route the changed nets, globally and then in detail
set access_file $build_dir/1_edit.access
destroy_changed_wires $pins_before [net_pins $block] $access_file
global_route -end_incremental -congestion_report_file $build_dir/1_edit.congestion.rpt
route_eco $build_dir/1_edit.drc.rpt $access_file

# Connect the new cells' supplies and write the database before extraction
global_connect
write_db $build_dir/1_edit.odb
