# Clock arrival by sink and parasitics source

proc stop {message} {
  puts "CLOCK ESTIMATE FAILED: $message"
  exit 1
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Return the sinks, groups and slacks of a report
proc read_report {file} {
  if {![file exists $file]} {
    stop "no report $file"
  }
  set channel [open $file r]
  set sinks {}
  set groups {}
  set slacks {}
  set header ""
  set count 0
  foreach line [split [read $channel] "\n"] {
    incr count
    if {$line eq "" || [string index $line 0] eq "#"} {
      if {$header eq ""} {
        set header [string trimleft $line "# "]
      }
      continue
    }
    if {[catch {lindex $line 0} kind]} {
      stop "$file line $count does not parse: $line"
    }
    switch -- $kind {
      sink {
        lassign $line kind group pin ss ff
        dict set sinks $pin [list $group $ss $ff]
      }
      group {
        dict set groups [lindex $line 1] [lrange $line 2 end]
      }
      slack {
        dict set slacks [lindex $line 1] [lindex $line 2]
      }
      default {
        stop "$file line $count does not parse: $line"
      }
    }
  }
  close $channel
  if {[dict size $sinks] == 0} {
    stop "$file holds no sinks"
  }
  return [list $header $sinks $groups $slacks]
}

# Compare two reports (BASE and RUN) sink by sink, RUN less BASE. This part needs no OpenROAD.
if {[info exists ::env(BASE)] || [info exists ::env(RUN)]} {
  if {![info exists ::env(BASE)] || ![info exists ::env(RUN)]} {
    stop "a comparison needs both BASE and RUN"
  }
  lassign [read_report $::env(BASE)] base_header base_sinks base_groups base_slacks
  lassign [read_report $::env(RUN)] run_header run_sinks run_groups run_slacks
  puts "Base: $base_header"
  puts "Run:  $run_header"

  # Match the sinks by pin
  set missing {}
  foreach pin [dict keys $base_sinks] {
    if {![dict exists $run_sinks $pin]} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin [dict keys $run_sinks] {
    if {![dict exists $base_sinks $pin]} {
      lappend extra $pin
    }
  }
  if {[llength $missing] + [llength $extra] > 0} {
    stop "the clock trees differ: [llength $missing] sinks only in the base ([lrange $missing 0 4]),\
      [llength $extra] only in the run ([lrange $extra 0 4])"
  }

  # Collect the differences by group
  set differences {}
  dict for {pin entry} $base_sinks {
    lassign $entry group base_ss base_ff
    lassign [dict get $run_sinks $pin] run_group run_ss run_ff
    if {$run_group ne $group} {
      stop "$pin is in group '$group' in the base and '$run_group' in the run"
    }
    dict lappend differences $group [list [expr {$run_ss - $base_ss}] [expr {$run_ff - $base_ff}] $pin]
    dict lappend differences "all sinks" [list [expr {$run_ss - $base_ss}] [expr {$run_ff - $base_ff}] $pin]
  }

  # Report each group's mean, least and greatest difference, with the sink of the largest at SS
  puts [format "%-40s %6s %9s %9s %9s %9s %9s %9s  %s" group sinks ss_mean ss_min ss_max ff_mean ff_min ff_max \
    "largest at SS"]
  set worst 0.0
  foreach group [lsort [dict keys $differences]] {
    set entries [dict get $differences $group]
    set ss [lmap entry $entries {lindex $entry 0}]
    set ff [lmap entry $entries {lindex $entry 1}]
    set largest [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0])}] \
      [lindex $entry 2]}]] 0 1]
    puts [format "%-40s %6d %+9.1f %+9.1f %+9.1f %+9.1f %+9.1f %+9.1f  %s" $group [llength $entries] [mean $ss] \
      [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] [mean $ff] [tcl::mathfunc::min {*}$ff] \
      [tcl::mathfunc::max {*}$ff] $largest]
    # Leave out the gates' own clock pins, which are nodes of the tree and not timing endpoints
    if {$group ne "all sinks" && $group ne "clock gate pins"} {
      set worst [expr {max($worst, abs([mean $ss]), abs([mean $ff]))}]
    }
  }
  puts [format "Largest group mean difference: %.1f ps" $worst]

  # Compare the slacks
  foreach name [dict keys $base_slacks] {
    if {![dict exists $run_slacks $name]} {
      stop "the run has no slack $name"
    }
    set base [dict get $base_slacks $name]
    set run [dict get $run_slacks $name]
    puts [format "Slack %-10s base %+8.1f ps, run %+8.1f ps, difference %+7.1f ps" $name $base $run [expr {$run - $base}]]
  }
  puts "CLOCK ESTIMATE COMPARED: [dict size $base_sinks] sinks"
  exit 0
}

# Run the report inside a catch, so that any error ends in the failure line
if {![info exists clock_estimate_running]} {
  set clock_estimate_running 1
  if {[catch {source [info script]} message]} {
    stop $message
  }
  exit 0
}

# Read the settings of a report. PARASITICS is global_route, placement or a SPEF file. CLOCK_PARASITICS, one of the
# same, replaces the clock nets' parasitics only, and CLOCK_LAYER_RC (layer, resistance and capacitance per um, as
# set_layer_rc takes them) gives the layer values of an estimate of the clock nets.
foreach name {DB PARASITICS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "set $name"
  }
}
set db_file $::env(DB)
set parasitics $::env(PARASITICS)
set clock_parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : ""}]
set clock_layer_rc [expr {[info exists ::env(CLOCK_LAYER_RC)] ? $::env(CLOCK_LAYER_RC) : ""}]
set out_file $::env(OUT)
set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : [file dirname $out_file]}]
foreach source [list $parasitics $clock_parasitics] {
  if {$source ni {"" global_route placement} && ![file exists $source]} {
    stop "no parasitics $source"
  }
}
if {![file exists $db_file]} {
  stop "no database $db_file"
}
file mkdir $scratch

source flow/open.tcl
set_thread_count 4
source flow/stage_report.tcl
source flow/clock_branches.tcl

# Read the database and the constraints with the built tree
puts "Reading $db_file"
read_db $db_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set ::test_inputs_free 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Return a name without its escapes, as SPEF files and the database spell some names differently
proc spef_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

# Return the nets from the clock sinks up to the clock ports, through buffers, inverters and clock gates
proc clock_network_nets {branches} {
  set nets {}
  dict for {group entries} $branches {
    foreach entry $entries {
      set iterm [lindex [sta::sta_to_db_pin [lindex $entry 0]] 0]
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $nets [spef_name [$net getName]]]} {
        dict set nets [spef_name [$net getName]] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
          break
        }
        set net [$iterm getNet]
      }
    }
  }
  return $nets
}

# Read a SPEF file as its header lines and the blocks of its nets (all nets, or those in a dictionary), with the name
# map applied and R and C in kohm and fF. Lines are split on white space, never as Tcl lists, because SPEF names carry
# backslash escapes.
proc read_spef_blocks {file {wanted ""}} {
  set channel [open $file r]
  set header {}
  set names {}
  set res_scale 1.0
  set cap_scale 1.0
  set blocks {}
  set keep 0
  set in_map 0
  set in_header 1
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set first [lindex $fields 0]
    if {$first eq "*D_NET"} {
      set in_header 0
      set raw [lindex $fields 1]
      if {[regexp {^\*(\d+)$} $raw -> index]} {
        set raw [dict get $names $index]
      }
      set name [spef_name $raw]
      set keep [expr {$wanted eq "" || [dict exists $wanted $name]}]
      if {$keep} {
        set block [list [list *D_NET $raw [expr {[lindex $fields 2] * $cap_scale}]]]
        set part ""
      }
      continue
    }
    if {$in_header} {
      if {$first eq "*NAME_MAP"} {
        set in_map 1
      } elseif {$in_map && [regexp {^\*(\d+)$} $first -> index]} {
        dict set names $index [lindex $fields 1]
        continue
      } elseif {[string match {\**} $first]} {
        set in_map 0
      }
      if {$first eq "*R_UNIT"} {
        set res_scale [expr {[lindex $fields 1] * [dict get {OHM 0.001 KOHM 1.0 MOHM 1000.0} [lindex $fields 2]]}]
        set line "*R_UNIT 1 KOHM"
      } elseif {$first eq "*C_UNIT"} {
        set cap_scale [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1000.0} [lindex $fields 2]]}]
        set line "*C_UNIT 1 FF"
      }
      if {!$in_map} {
        lappend header $line
      }
      continue
    }
    if {!$keep || [llength $fields] == 0} {
      continue
    }
    if {$first eq "*END"} {
      lappend block [list *END]
      dict set blocks $name $block
      set keep 0
      continue
    }
    if {$first in {*CONN *CAP *RES}} {
      set part $first
      lappend block [list $first]
      continue
    }

    # Map the names of pins and nodes, and convert the value at the end of a CAP or RES line
    if {[dict size $names] > 0} {
      set fields [lmap field $fields {
        expr {[regexp {^\*(\d+)(:.*)?$} $field -> index rest] ? "[dict get $names $index]$rest" : $field}
      }]
    }
    if {$part eq "*CAP"} {
      lset fields end [expr {[lindex $fields end] * $cap_scale}]
    } elseif {$part eq "*RES"} {
      lset fields end [expr {[lindex $fields end] * $res_scale}]
    }
    lappend block $fields
  }
  close $channel
  if {[dict size $blocks] == 0} {
    stop "$file holds no nets"
  }
  return [list $header $blocks]
}

# Return a net's block with the capacitance that the file leaves out given back to the pins. estimate_parasitics -spef_file writes no ground capacitance for nodes on pins, though the
# D_NET total counts it (r27: 0.15 of 2.52 fF on clknet_leaf_5_clk), so the difference is shared among the pins.
proc repair_block {block} {
  set conn {}
  set caps {}
  set res {}
  set part ""
  foreach fields $block {
    set first [lindex $fields 0]
    if {$first eq "*D_NET"} {
      set total [lindex $fields 2]
    } elseif {$first in {*CONN *CAP *RES *END}} {
      set part $first
    } elseif {$part eq "*CONN"} {
      lappend conn $fields
    } elseif {$part eq "*CAP"} {
      lappend caps $fields
    } elseif {$part eq "*RES"} {
      lappend res $fields
    }
  }
  set written [tcl::mathop::+ 0.0 {*}[lmap fields $caps {lindex $fields end}]]
  set missing [expr {$total - $written}]
  set pins [lmap fields $conn {lindex $fields 1}]
  if {$missing > 1e-4 && [llength $pins] > 0} {
    foreach pin $pins {
      lappend caps [list 0 $pin [expr {$missing / [llength $pins]}]]
    }
  }
  set lines [list [lindex $block 0] *CONN {*}$conn]
  if {[llength $caps] > 0} {
    lappend lines *CAP
    set index 0
    foreach fields $caps {
      lset fields 0 [incr index]
      lappend lines $fields
    }
  }
  if {[llength $res] > 0} {
    lappend lines *RES {*}$res
  }
  lappend lines *END
  return $lines
}

# Write every net of one SPEF file with the clock nets' blocks taken from another. read_spef drops the
# parasitics of every net that its file does not hold, so the clock nets cannot be read over an estimate alone.
proc merge_spef {signal_file clock_file clock_nets out_file} {
  lassign [read_spef_blocks $clock_file $clock_nets] clock_header clock_blocks
  if {[dict size $clock_blocks] != [dict size $clock_nets]} {
    set absent {}
    foreach name [dict keys $clock_nets] {
      if {![dict exists $clock_blocks $name]} {
        lappend absent $name
      }
    }
    stop "$clock_file has no block for [llength $absent] clock nets ([lrange $absent 0 4])"
  }
  lassign [read_spef_blocks $signal_file] header signal_blocks
  set channel [open $out_file w]
  puts $channel [join $header "\n"]
  set replaced 0
  dict for {name block} $signal_blocks {
    if {[dict exists $clock_blocks $name]} {
      set block [repair_block [dict get $clock_blocks $name]]
      incr replaced
    } else {
      set block [repair_block $block]
    }
    foreach fields $block {
      puts $channel [join $fields " "]
    }
    puts $channel ""
  }
  close $channel
  if {$replaced != [dict size $clock_nets]} {
    stop "$signal_file has blocks for $replaced of [dict size $clock_nets] clock nets"
  }
  puts "Wrote $out_file: [dict size $signal_blocks] nets, $replaced clock nets from $clock_file"
}

# Write an estimate of every net to SPEF, one file per corner, with some layer values of its own, and return the files
proc write_estimate {kind name {layer_rc ""}} {
  global scratch clock_wire_layer platform
  foreach {layer res cap} $layer_rc {
    set_layer_rc -layer $layer -resistance $res -capacitance $cap
  }
  if {$kind eq "placement"} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics [dict get {global_route -global_routing placement -placement} $kind] \
    -spef_file $scratch/$name.spef
  if {$layer_rc ne ""} {
    source $platform/setRC.tcl
  }
  return [dict create ss $scratch/${name}_ss.spef ff $scratch/${name}_ff.spef]
}

proc read_corner_spefs {files} {
  foreach corner {ss ff} {
    puts "Reading [dict get $files $corner] at $corner"
    read_spef -corner $corner [dict get $files $corner]
  }
}

# Find the clock sinks by group
set branches [clock_branches]
set clock_nets [clock_network_nets $branches]
puts "Clock sinks: [tcl::mathop::+ {*}[lmap group [dict keys $branches] {llength [dict get $branches $group]}]]\
  in [dict size $branches] groups, clock nets: [dict size $clock_nets]"

# Set the parasitics
set description $parasitics
switch -- $parasitics {
  global_route -
  placement {
    if {$clock_parasitics eq ""} {
      if {$parasitics eq "placement"} {
        set_wire_rc -clock -layer $clock_wire_layer
      }
      puts "Estimating parasitics from $parasitics"
      estimate_parasitics [dict get {global_route -global_routing placement -placement} $parasitics]
    } else {
      set signal_files [write_estimate $parasitics signals]
    }
  }
  default {
    if {$clock_parasitics ne ""} {
      stop "CLOCK_PARASITICS goes with an estimate of the signal nets, not with SPEF"
    }
    read_corner_spefs [dict create ss $parasitics ff $parasitics]
  }
}
if {$clock_parasitics ne ""} {
  if {$clock_parasitics in {global_route placement}} {
    set clock_files [write_estimate $clock_parasitics clocks $clock_layer_rc]
  } else {
    set clock_files [dict create ss $clock_parasitics ff $clock_parasitics]
  }
  set description "$parasitics, clock nets $clock_parasitics"
  if {$clock_layer_rc ne ""} {
    append description " with layers $clock_layer_rc"
  }
  set merged {}
  foreach corner {ss ff} {
    dict set merged $corner $scratch/merged_$corner.spef
    merge_spef [dict get $signal_files $corner] [dict get $clock_files $corner] $clock_nets [dict get $merged $corner]
  }
  read_corner_spefs $merged
}
puts "Parasitics: $description"

# Read the constraints again, because the port delays refer to the register that at_mean_arrival finds nearest the
# mean clock arrival when the constraints are read, which depends on the parasitics
read_sdc constraints/func.sdc

# Time every sink at both corners, on clk or on cfg_clk
proc sink_latency {pin corner} {
  foreach clock {clk cfg_clk} {
    if {![catch {latency_range $clock [list $pin] $corner} range]} {
      return [lindex $range 1]
    }
  }
  stop "no clock reaches [get_full_name $pin] at $corner"
}

set lines [list "# $db_file, parasitics: $description"]
set summary {}
foreach group [lsort [dict keys $branches]] {
  set ss {}
  set ff {}
  foreach entry [dict get $branches $group] {
    set pin [lindex $entry 0]
    set latency_ss [sink_latency $pin ss]
    set latency_ff [sink_latency $pin ff]
    lappend ss $latency_ss
    lappend ff $latency_ff
    lappend lines [list sink $group [get_full_name $pin] [format %.2f $latency_ss] [format %.2f $latency_ff]]
  }
  set figures [list [llength $ss]]
  foreach values [list $ss $ff] {
    lappend figures [format %.1f [mean $values]] [format %.1f [tcl::mathfunc::min {*}$values]] \
      [format %.1f [tcl::mathfunc::max {*}$values]]
  }
  lappend summary [list group $group {*}$figures]
  puts [format "%-40s %5d sinks, SS mean %6.1f (%6.1f to %6.1f) ps, FF mean %6.1f (%6.1f to %6.1f) ps" $group \
    {*}$figures]
}
lappend lines {*}$summary

# Take the worst slacks in the functional mode, as the stage reports do
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach {name delay corner} {setup_ss max ss setup_ff max ff hold_ss min ss hold_ff min ff} {
  set slack [worst_slack -$delay -corner $corner]
  lappend lines [list slack $name [format %.2f $slack]]
  puts [format "Worst %s slack at %s: %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
}
set tns [total_negative_slack -max -corner ss]
lappend lines [list slack tns_ss [format %.2f $tns]]
puts [format "Setup TNS at SS: %.1f ps" $tns]

set channel [open $out_file w]
puts $channel [join $lines "\n"]
close $channel
puts "CLOCK ESTIMATE WRITTEN: $out_file"
