# Hold endpoints and hold buffers by class

set start_time [clock seconds]
set classes {sram scan_in scan_enable port flop_data}
set test_ports {scan_en test_mode}

proc stop {message} {
  puts "HOLD CLASSES FAILED: $message"
  exit 1
}

proc progress {message} {
  puts [format "\[%4d s\] %s" [expr {[clock seconds] - $::start_time}] $message]
}

# Check the inputs
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  stop "no database [expr {[info exists ::env(DB)] ? $::env(DB) : {(set DB)}}]"
}
set db_file $::env(DB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef_file ne "" && ![file exists $spef_file]} {
  stop "no parasitics $spef_file"
}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" && ![file exists $::env(FLOW_SETTINGS)]} {
  stop "no settings $::env(FLOW_SETTINGS)"
}
set stage_file [file rootname [file tail $db_file]]
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : $stage_file}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]

source flow/open.tcl
set_thread_count 4

# Read the database
progress "Reading $db_file"
if {[catch {read_db $db_file} error]} {
  stop "cannot read $db_file: $error"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read the constraints with the built tree and the test inputs free, as the flow repairs hold after the clock tree
set ::clock_tree_built 1
if {$spef_file ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
  read_constraints
  set parasitics "extracted, $spef_file"
} elseif {$routed} {
  stop "$db_file is routed: give its parasitics in SPEF"
} elseif {$stage_file eq "8_route_global"} {
  read_constraints
  if {[catch {estimate_parasitics -global_routing} error]} {
    stop "no global-route estimate for $db_file: $error"
  }
  set parasitics "global-route estimate"
} else {
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as $clock_wire_layer"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    stop "clock [get_full_name $clock] is not propagated"
  }
}
progress "Stage $stage, parasitics: $parasitics, hold margin $hold_margin ps"

# Check that the design holds the cells of every class
foreach {pattern what} {fakeram7_* "SRAM macro" SDF* "scan flop"} {
  if {[llength [get_cells -quiet -hierarchical * -filter "ref_name=~$pattern"]] == 0} {
    stop "no $what ($pattern) in $db_file"
  }
}
foreach port $test_ports {
  if {[llength [get_ports -quiet $port]] == 0} {
    stop "no port $port"
  }
}

# Return the class of an endpoint pin or output port by its cell and pin
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram7_* $master]} {
    return sram
  }
  if {[string match SDF* $master] && $name eq "SI"} {
    return scan_in
  }
  if {[string match SDF* $master] && $name eq "SE"} {
    return scan_enable
  }
  return flop_data
}

# Return the endpoints that a net reaches through buffers and inverters, or through other logic to its timing
# endpoints, as pairs of name and class. Each endpoint's object and class go into endpoint_objects and
# endpoint_classes.
set endpoint_cache {}
set endpoint_objects {}
set endpoint_classes {}
proc net_endpoints {net} {
  global endpoint_cache endpoint_objects endpoint_classes
  set key [get_full_name $net]
  if {[dict exists $endpoint_cache $key]} {
    return [dict get $endpoint_cache $key]
  }
  set found {}
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    dict set endpoint_objects [get_full_name $port] $port
    dict set endpoint_classes [get_full_name $port] port
    lappend found [list [get_full_name $port] port]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      if {$next ne ""} {
        lappend found {*}[net_endpoints $next]
      }
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|fakeram)} $master]} {
      set ends [list $pin]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      dict set endpoint_objects [get_full_name $end] $end
      dict set endpoint_classes [get_full_name $end] [pin_class $end]
      lappend found [list [get_full_name $end] [pin_class $end]]
    }
  }
  set found [lsort -unique $found]
  dict set endpoint_cache $key $found
  return $found
}

# Find the hold buffers. repair_timing -hold names each buffer that it inserts holdN, and no other command in the
# flow uses that name.
set hold_buffers {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|HB)} $master]} {
    stop "$name is a $master, not a buffer"
  }
  lappend hold_buffers $cell
}
if {[llength $hold_buffers] == 0} {
  stop "no hold buffer (instance holdN) in $db_file"
}
progress "Hold buffers: [llength $hold_buffers]"

# Class each hold buffer by the endpoints behind it. A buffer on the tree of scan_en or test_mode is a scan enable
# buffer wherever that tree ends; one that reaches endpoints of several classes takes the first in class order.
foreach class $classes {
  dict set buffer_count $class 0
  dict set buffer_area $class 0.0
}
set buffered_ends {}
set mixed 0
foreach cell $hold_buffers {
  set name [get_full_name $cell]
  set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  if {$output_net eq ""} {
    stop "hold buffer $name drives no net"
  }
  set ends [net_endpoints $output_net]
  if {[llength $ends] == 0} {
    stop "hold buffer $name reaches no endpoint"
  }

  # Trace the input back through buffers and inverters to a port
  set source ""
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  while {$net ne ""} {
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    if {[llength $ports] > 0} {
      set source [get_full_name [lindex $ports 0]]
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set driver_cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB|INV)} [get_property $driver_cell ref_name]]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $driver_cell -filter "direction==input"]]
  }

  set found [lsort -unique [lmap end $ends {lindex $end 1}]]
  if {[llength $found] > 1} {
    incr mixed
  }
  if {$source in $test_ports} {
    set class scan_enable
  } else {
    set class [lindex [lmap candidate $classes {expr {$candidate in $found ? $candidate : [continue]}}] 0]
  }
  set master [[$block findInst $name] getMaster]
  dict incr buffer_count $class
  dict set buffer_area $class [expr {[dict get $buffer_area $class] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  foreach end $ends {
    dict set buffered_ends [lindex $end 0] 1
  }
}
progress "Hold buffers classed: [dict get $buffer_count sram] sram, [dict get $buffer_count scan_in] scan_in,\
  [dict get $buffer_count scan_enable] scan_enable, [dict get $buffer_count port] port,\
  [dict get $buffer_count flop_data] flop_data ([llength $hold_buffers] in all, $mixed reach more than one class)"
progress "Endpoints behind hold buffers: [dict size $buffered_ends]"

# Add the endpoints below the margin at each corner
set group_count 200000
set below_ends {ff {} ss {}}
foreach corner {ff ss} {
  set below 0
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count $group_count \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    dict set endpoint_objects $end_name $end
    dict set endpoint_classes $end_name [pin_class $end]
    dict set below_ends $corner $end_name 1
    incr below
  }
  progress "Endpoints below $hold_margin ps at [string toupper $corner]: $below"
}
set ends [dict keys $buffered_ends]
foreach corner {ff ss} {
  lappend ends {*}[dict keys [dict get $below_ends $corner]]
}
set ends [lsort -unique $ends]
set end_objects [lmap end $ends {dict get $endpoint_objects $end}]
progress "Endpoints to class: [llength $ends]"

# Return the early arrival of a clock's rising edge at a register clock pin at one corner, or "" where it has none
proc clock_arrival {pin clock corner} {
  set earliest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
  }
  $paths finish
  return $earliest
}

# Return the figures of each path by endpoint name: slack, start, launch and capture clock arrival, clock
# reconvergence credit, delay of the hold buffers, data path delay without them, and the clock nets of both ends.
# The figures must be read before the next search, which frees the paths.
proc path_figures {paths corner} {
  set figures {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    set data_path [$path path]
    set start_path [$data_path start_path]
    regexp {^\S+ \S+ \S+ (\S+) } [$start_path tag] -> launch_clock
    set capture [sta::time_sta_ui [$path target_clk_delay]]
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set slack [sta::time_sta_ui [$path slack]]
    set required [sta::time_sta_ui [$path data_required_time]]
    set library_hold [sta::time_sta_ui [$path margin]]
    set clock_skew [sta::time_sta_ui [$path clk_skew]]
    set output_delay [$path is_output_delay]
    set capture_clock [get_name [$path target_clk]]
    set capture_pin [[$path target_clk_path] pin]

    # Take the launch at an input port from its external delay, which refers to a register clock pin, and at a
    # register from the clock pin that precedes the start in the path
    set clock_pin ""
    if {[get_property $start is_port]} {
      set launch [sta::time_sta_ui [$start_path arrival]]
    } else {
      set pins [$data_path pins]
      set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start_name]
      set clock_pin [lindex $pins [expr {$index + 1}]]
      if {$index < 0 || $clock_pin eq ""} {
        stop "no launching clock pin before $start_name on the path to [get_full_name $end]"
      }
      set launch ""
    }

    # Add up the hold buffers' cell delays along the path
    set buffer_delay 0.0
    set buffer_input ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {![regexp {^(hold[0-9]+)/} $pin_name -> buffer]} {
        continue
      }
      if {$buffer_input eq $buffer} {
        set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - $input_arrival}]
        set buffer_input ""
      } else {
        set buffer_input $buffer
        set input_arrival [get_property $point arrival]
      }
    }

    dict set figures [get_full_name $end] [dict create \
      slack $slack \
      start $start_name \
      start_port [get_property $start is_port] \
      launch_clock $launch_clock \
      launch_pin $clock_pin \
      launch $launch \
      capture_clock $capture_clock \
      capture_pin $capture_pin \
      capture $capture \
      required $required \
      library_hold $library_hold \
      clock_skew $clock_skew \
      output_delay $output_delay \
      arrival $arrival \
      buffer_delay $buffer_delay]
  }

  # Add the launch clock arrivals, skew and data delay once every path is read, because other timing queries can free
  # the paths of the search (a pin's clocks property did, with a crash at the next path). The required time less the
  # library hold time and the capture clock is the uncertainty plus the reconvergence credit, and clk_skew less the
  # launch clock (0 from a port) plus the capture clock is the credit less the uncertainty. An output port's path
  # has no clk_skew, so its credit is taken with the flow's hold uncertainty.
  dict for {end path} $figures {
    set launch_net ""
    if {![dict get $path start_port]} {
      set pin [dict get $path launch_pin]
      set launch [clock_arrival $pin [dict get $path launch_clock] $corner]
      if {$launch eq ""} {
        stop "no arrival of [dict get $path launch_clock] at [get_full_name $pin] at [string toupper $corner]"
      }
      dict set path launch $launch
      set launch_net [get_full_name [get_nets -quiet -of_objects $pin]]
    }
    set capture_net [get_full_name [get_nets -quiet -of_objects [dict get $path capture_pin]]]
    dict with path {
      set sum [expr {$required - $library_hold - $capture}]
      if {$output_delay} {
        set credit [expr {$sum - $::hold_uncertainty}]
      } else {
        set credit [expr {($sum + $clock_skew - ($start_port ? 0 : $launch) + $capture) / 2.0}]
      }
      dict set path credit $credit
      dict set path skew [expr {$capture + $credit - $launch}]
      dict set path data_delay [expr {$arrival - $launch - $buffer_delay}]
      dict set path crossing [expr {$launch_clock ne $capture_clock}]
      dict set path same_net [expr {$launch_net ne "" && $launch_net eq $capture_net}]
    }
    dict set figures $end $path
  }
  return $figures
}

# Time the worst hold path of every endpoint at FF, then at SS
set count [expr {[llength $end_objects] + 100}]
foreach corner {ff ss} {
  set paths [find_timing_paths -to $end_objects -path_delay min -corner $corner -group_path_count $count \
    -endpoint_path_count 1]
  dict set timing $corner [path_figures $paths $corner]
  progress "Hold paths timed at [string toupper $corner]: [dict size [dict get $timing $corner]]"
}

# Class each endpoint by its pin, or as a scan enable where its worst path starts at scan_en or test_mode
foreach class $classes {
  dict set members $class {}
  dict set untimed $class 0
}
foreach end $ends {
  set class [dict get $endpoint_classes $end]
  if {![dict exists $timing ff $end]} {
    dict incr untimed $class
    continue
  }
  if {[dict get $timing ff $end start] in $test_ports} {
    set class scan_enable
  }
  dict lappend members $class $end
}

# Return the least, mean and greatest of some values, or dashes for none
proc spread {values} {
  if {[llength $values] == 0} {
    return {- - -}
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]]
}

proc figure {value} {
  return [expr {$value eq "-" ? "-" : [format "%.1f" $value]}]
}

# Gather each class's figures at FF, with the worst slack at SS beside them
set rows {}
foreach class $classes {
  set figures {}
  foreach key {slack skew library_hold buffer_delay data_delay ss_slack port_skew near_skew far_skew crossing_skew} {
    dict set figures $key {}
  }
  foreach key {below_ff below_ss unbuffered_below ports near far crossings} {
    dict set figures $key 0
  }
  foreach end [dict get $members $class] {
    set path [dict get $timing ff $end]
    dict lappend figures slack [dict get $path slack]
    dict lappend figures skew [dict get $path skew]
    dict lappend figures data_delay [dict get $path data_delay]
    dict lappend figures library_hold [dict get $path library_hold]
    if {[dict get $path buffer_delay] > 0} {
      dict lappend figures buffer_delay [dict get $path buffer_delay]
    }
    if {[dict get $path slack] - [dict get $path buffer_delay] < $hold_margin} {
      dict incr figures unbuffered_below
    }
    if {[dict exists $timing ss $end]} {
      dict lappend figures ss_slack [dict get $timing ss $end slack]
    }
    foreach corner {ff ss} {
      if {[dict exists $below_ends $corner $end]} {
        dict incr figures below_$corner
      }
    }
    if {[dict get $path start_port]} {
      dict incr figures ports
      dict lappend figures port_skew [dict get $path skew]
    } elseif {[dict get $path same_net]} {
      dict incr figures near
      dict lappend figures near_skew [dict get $path skew]
    } else {
      dict incr figures far
      dict lappend figures far_skew [dict get $path skew]
    }
    if {[dict get $path crossing]} {
      dict incr figures crossings
      dict lappend figures crossing_skew [dict get $path skew]
    }
  }
  dict set rows $class $figures
}

# Print the classes
set total_buffers 0
set total_area 0.0
set total_ends 0
puts ""
puts "Hold classes of $stage ($db_file, $parasitics), hold margin $hold_margin ps"
puts [format "%-12s %7s %9s %9s %8s %8s %9s %9s %9s %9s" class buffers "area um2" endpoints "<mrg FF" "<mrg SS" \
  "worst FF" "mean FF" "worst SS" "need buf"]
foreach class $classes {
  set row [dict get $rows $class]
  lassign [spread [dict get $row slack]] worst mean
  set ss_worst [lindex [spread [dict get $row ss_slack]] 0]
  puts [format "%-12s %7d %9.1f %9d %8d %8d %9s %9s %9s %9d" $class [dict get $buffer_count $class] \
    [dict get $buffer_area $class] [llength [dict get $members $class]] [dict get $row below_ff] \
    [dict get $row below_ss] [figure $worst] [figure $mean] [figure $ss_worst] [dict get $row unbuffered_below]]
  incr total_buffers [dict get $buffer_count $class]
  set total_area [expr {$total_area + [dict get $buffer_area $class]}]
  incr total_ends [llength [dict get $members $class]]
}
puts [format "%-12s %7d %9.1f %9d" total $total_buffers $total_area $total_ends]
puts "Need buf counts the endpoints whose FF slack less the hold buffers' delay on the path is below the margin"

# Print where each class's hold requirement comes from. Skew is the capture clock's arrival less the launch clock's
# at FF, net of the clock reconvergence credit; the data delay excludes the hold buffers.
puts ""
puts "Skew and delay of the worst FF path per endpoint (ps)"
puts [format "%-12s %23s %8s %16s %8s %11s %11s %11s %11s" class "skew min/mean/max" "lib hold" "hold buf (ends)" \
  "data" "port start" "same net" "other net" "crossing"]
foreach class $classes {
  set row [dict get $rows $class]
  lassign [spread [dict get $row skew]] least mean greatest
  set groups {}
  foreach {count key} {ports port_skew near near_skew far far_skew crossings crossing_skew} {
    lappend groups [format "%d/%s" [dict get $row $count] [figure [lindex [spread [dict get $row $key]] 1]]]
  }
  puts [format "%-12s %23s %8s %16s %8s %11s %11s %11s %11s" $class \
    "[figure $least]/[figure $mean]/[figure $greatest]" [figure [lindex [spread [dict get $row library_hold]] 1]] \
    "[figure [lindex [spread [dict get $row buffer_delay]] 1]] ([llength [dict get $row buffer_delay]])" \
    [figure [lindex [spread [dict get $row data_delay]] 1]] {*}$groups]
}
puts "Start columns give endpoints/mean skew of the paths from input ports, from a register on the capture clock net,\
  from a register on another clock net, and from the other clock (clk and cfg_clk)"

# Print the SRAM endpoints by macro, whose clock lead sets their skew
puts ""
puts [format "%-24s %9s %23s %9s %9s" "SRAM macro" endpoints "skew min/mean/max" "worst FF" "need buf"]
set macros {}
foreach end [dict get $members sram] {
  dict lappend macros [file dirname $end] $end
}
foreach macro [lsort [dict keys $macros]] {
  set skews {}
  set slacks {}
  set need 0
  foreach end [dict get $macros $macro] {
    set path [dict get $timing ff $end]
    lappend skews [dict get $path skew]
    lappend slacks [dict get $path slack]
    if {[dict get $path slack] - [dict get $path buffer_delay] < $hold_margin} {
      incr need
    }
  }
  lassign [spread $skews] least mean greatest
  puts [format "%-24s %9d %23s %9s %9d" $macro [llength $skews] "[figure $least]/[figure $mean]/[figure $greatest]" \
    [figure [lindex [spread $slacks] 0]] $need]
}

# Report endpoints without a hold path
set missing [tcl::mathop::+ {*}[dict values $untimed]]
if {$missing > 0} {
  puts "Endpoints without a hold path at FF, left out of the tables: $missing ($untimed)"
}

# Write the table
if {$out_file ne ""} {
  file mkdir [file dirname $out_file]
  set channel [open $out_file w]
  puts $channel [join {stage class hold_buffers buffer_area_um2 endpoints worst_slack_ps mean_skew_ps max_skew_ps \
    mean_buffer_delay_ps} "\t"]
  foreach class $classes {
    set row [dict get $rows $class]
    lassign [spread [dict get $row skew]] least mean greatest
    puts $channel [join [list $stage $class [dict get $buffer_count $class] \
      [format "%.2f" [dict get $buffer_area $class]] [llength [dict get $members $class]] \
      [figure [lindex [spread [dict get $row slack]] 0]] [figure $mean] [figure $greatest] \
      [figure [lindex [spread [dict get $row buffer_delay]] 1]]] "\t"]
  }
  close $channel
  progress "Wrote $out_file"
}
progress "Hold classes of $stage done"
