# Clock report of one stage's database: the worst clock slew at the flops' and SRAMs' clock pins, the flops that hang
# on trunk nets (nets that drive two or more tree buffers), and each SRAM's clock latency at SS against the mean of
# the flops that capture its outputs. DB names the database; SPEF its parasitics, or none for the placement estimate
# with clock wires on the clock-tree stage's layer.

source flow/open.tcl
source flow/stage_report.tcl
set db_file $::env(DB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $db_file $spef_file] {
  if {![file exists $file]} {
    puts "CLOCK REPORT FAILED: $file does not exist"
    exit 1
  }
}
read_db $db_file
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef -corner ss $spef_file
  read_spef -corner ff $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Clock report of $db_file, parasitics: $parasitics"

# Flops on trunk nets
set block [ord::get_db_block]
set trunk_flops {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      incr buffers
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops "[[$iterm getInst] getName] on [$net getName]"
    }
  }
  if {$buffers >= 2} {
    lappend trunk_flops {*}$flops
  }
}
puts "Flops on trunk nets: [llength $trunk_flops]"
foreach entry $trunk_flops {
  puts "  $entry"
}

# Worst clock slew at the register clock pins over both corners
set worst 0
set worst_pin ""
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Worst clock slew: %.1f ps at %s" $worst $worst_pin]

# SRAM clocks against their capturing flops
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set flops [get_cells -of_objects [get_fanout -from $outputs -endpoints_only -flat] -filter "ref_name!~fakeram*"]
  set captures [get_pins -of_objects $flops -filter "is_register_clock==1"]
  set latency [mean_latency clk $pin ss]
  set reference [mean_latency clk $captures ss]
  puts [format "SRAM %-16s clock %.1f ps at SS, %d capturing flops at %.1f ps mean, lead %.1f ps" $name $latency \
    [llength $captures] $reference [expr {$reference - $latency}]]
}
