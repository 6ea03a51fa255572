# FF model against routed arrival

source flow/settings.tcl
set_thread_count 4
set tolerance 15
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
set db_file [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) : "$build_dir/final.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "[file rootname $db_file].spef"}]
set model_file [expr {[info exists ::env(MODEL)] && $::env(MODEL) ne "" ? $::env(MODEL) : "$views_dir/${design}_ff.lib"}]

proc stop {message} {
  puts "MODEL ARRIVAL FAILED: $message"
  exit 1
}

# Parse Liberty text into nested groups, each a dict of type, name, attributes and groups
proc read_liberty_groups {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\r?\n} $text " " text

  # End with a semicolon every simple attribute that ends at its line, as Liberty allows
  regsub -all -line {^(\s*\w+\s*:\s*[^;{}\s][^;{}]*?)\s*$} $text {\1;} text
  set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]

  set stack [list [dict create type file name {} attributes {} groups {}]]
  set count [llength $tokens]
  set i 0
  while {$i < $count} {
    set token [lindex $tokens $i]

    # Close a group into its parent
    if {$token eq "\}"} {
      if {[llength $stack] < 2} {
        error "unmatched \} at token $i"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      dict lappend parent groups $group
      lset stack end $parent
      incr i
      continue
    }

    # Read a simple attribute, which must end in a semicolon
    set next [lindex $tokens [expr {$i + 1}]]
    if {$next eq ":"} {
      set value [string trim [lindex $tokens [expr {$i + 2}]] \"]
      if {[lindex $tokens [expr {$i + 3}]] ne ";"} {
        error "attribute $token has no semicolon"
      }
      set top [lindex $stack end]
      dict set top attributes $token $value
      lset stack end $top
      incr i 4
      continue
    }
    if {$next ne "("} {
      error "unexpected \"$token\" at token $i"
    }

    # Read the arguments of a group or a complex attribute
    set arguments {}
    set j [expr {$i + 2}]
    while {$j < $count && [lindex $tokens $j] ne ")"} {
      if {[lindex $tokens $j] ne ","} {
        lappend arguments [string trim [lindex $tokens $j] \"]
      }
      incr j
    }
    if {$j >= $count} {
      error "unclosed ( after $token"
    }
    set after [lindex $tokens [expr {$j + 1}]]
    if {$after eq "\{"} {
      lappend stack [dict create type $token name $arguments attributes {} groups {}]
      set i [expr {$j + 2}]
    } else {
      set top [lindex $stack end]
      dict set top attributes $token $arguments
      lset stack end $top
      set i [expr {$j + ($after eq ";" ? 2 : 1)}]
    }
  }
  if {[llength $stack] != 1} {
    error "[expr {[llength $stack] - 1}] groups left open"
  }
  return [lindex $stack 0]
}

# List the child groups of one type
proc subgroups {group type} {
  set found {}
  foreach child [dict get $group groups] {
    if {[dict get $child type] eq $type} {
      lappend found $child
    }
  }
  return $found
}

# Split a quoted Liberty list of numbers
proc numbers {text} {
  set values {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} {
      error "\"$item\" is no number"
    }
    lappend values $item
  }
  return $values
}

# Interpolate linearly along one axis, extrapolating from the end segments as the timer does
proc interpolate {index values x} {
  if {[llength $index] != [llength $values]} {
    error "[llength $values] values on an axis of [llength $index]"
  }
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set lower 0
  while {$lower < [llength $index] - 2 && $x > [lindex $index [expr {$lower + 1}]]} {
    incr lower
  }
  set x0 [lindex $index $lower]
  set x1 [lindex $index [expr {$lower + 1}]]
  set y0 [lindex $values $lower]
  set y1 [lindex $values [expr {$lower + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Evaluate a delay table at a load and an input slew, bilinearly where it has two axes
proc table_value {table templates load slew} {
  set attributes [dict get $table attributes]
  if {![dict exists $attributes values]} {
    error "table without values"
  }
  set rows [lmap row [dict get $attributes values] {numbers $row}]
  set template_name [lindex [dict get $table name] 0]
  if {$template_name eq "scalar"} {
    return [lindex $rows 0 0]
  }
  if {![dict exists $templates $template_name]} {
    error "no template $template_name"
  }
  set template [dict get $templates $template_name]
  set axes {}
  foreach n {1 2 3} {
    if {![dict exists $template variable_$n]} {
      continue
    }
    set variable [dict get $template variable_$n]
    set index_key index_$n
    if {[dict exists $attributes $index_key]} {
      set index [numbers [lindex [dict get $attributes $index_key] 0]]
    } elseif {[dict exists $template $index_key]} {
      set index [numbers [lindex [dict get $template $index_key] 0]]
    } else {
      error "no $index_key for $variable"
    }
    switch -- $variable {
      total_output_net_capacitance { set x $load }
      input_net_transition - related_pin_transition { set x $slew }
      default { error "unknown table variable $variable" }
    }
    lappend axes $index $x
  }
  switch -- [llength $axes] {
    2 {
      lassign $axes index x
      if {[llength $rows] != 1} {
        error "[llength $rows] rows in a table of one axis"
      }
      return [interpolate $index [lindex $rows 0] $x]
    }
    4 {
      lassign $axes index_1 x_1 index_2 x_2
      set column [lmap row $rows {interpolate $index_2 $row $x_2}]
      return [interpolate $index_1 $column $x_1]
    }
    default {
      error "table of [expr {[llength $axes] / 2}] axes"
    }
  }
}

# Parse the model
if {![file exists $model_file]} {
  stop "no timing model $model_file"
}
puts "Reading model $model_file"
if {[catch {read_liberty_groups $model_file} model_root]} {
  stop "cannot parse $model_file: $model_root"
}
set library [lindex [subgroups $model_root library] 0]
if {$library eq ""} {
  stop "no library group in $model_file"
}
set library_attributes [dict get $library attributes]
if {![dict exists $library_attributes time_unit] || [dict get $library_attributes time_unit] ne "1ps"
    || ![dict exists $library_attributes capacitive_load_unit]
    || [string tolower [dict get $library_attributes capacitive_load_unit]] ne "1 ff"} {
  stop "the model's units are not ps and fF"
}
puts "Library [lindex [dict get $library name] 0], nominal voltage [dict get $library_attributes nom_voltage] V"

# Collect the table templates
set templates {}
foreach template [subgroups $library lu_table_template] {
  dict set templates [lindex [dict get $template name] 0] [dict get $template attributes]
}

# Collect the clock arcs of every output pin, bus bits included
set cell [lindex [subgroups $library cell] 0]
if {$cell eq ""} {
  stop "no cell in $model_file"
}
set model_pins [subgroups $cell pin]
foreach bus [subgroups $cell bus] {
  foreach pin [subgroups $bus pin] {
    if {![dict exists $pin attributes direction] && [dict exists $bus attributes direction]} {
      dict set pin attributes direction [dict get $bus attributes direction]
    }
    lappend model_pins $pin
  }
}
set arcs {}
set clock_tree {}
foreach pin $model_pins {
  set pin_name [lindex [dict get $pin name] 0]
  foreach timing [subgroups $pin timing] {
    set attributes [dict get $timing attributes]
    set type [expr {[dict exists $attributes timing_type] ? [dict get $attributes timing_type] : ""}]
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      foreach transition {rise fall} {
        foreach table [subgroups $timing cell_$transition] {
          if {[catch {table_value $table $templates 0 0} value]} {
            stop "cannot read $type at $pin_name: $value"
          }
          dict set clock_tree $pin_name $type $transition $value
        }
      }
      continue
    }
    if {$type ne "rising_edge" || ![dict exists $pin attributes direction]
        || [dict get $pin attributes direction] ne "output"} {
      continue
    }
    foreach clock_pin [dict get $attributes related_pin] {
      dict set arcs $pin_name $clock_pin {}
      foreach transition {rise fall} {
        set table [lindex [subgroups $timing cell_$transition] 0]
        if {$table ne ""} {
          dict set arcs $pin_name $clock_pin $transition $table
        }
      }
    }
  }
}
puts "Model: [dict size $arcs] outputs with a clock arc"
dict for {pin_name paths} $clock_tree {
  set parts {}
  dict for {type values} $paths {
    lappend parts "$type [join [lmap value [dict values $values] {format %.1f $value}] /] ps"
  }
  puts "Model clock tree at $pin_name, rise/fall: [join $parts {, }]"
}

# Read only the fast corner's libraries, because with both loaded the fast view takes slow delays
foreach file [list $db_file $spef_file] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib $fast_libs {
  read_liberty $lib
}
puts "Reading $db_file and $spef_file"
read_db $db_file
read_spef $spef_file
set block [ord::get_db_block]

# Read the functional constraints as flow/timing_model.tcl does, with no driving cell on any input, the clocks
# included, and no source latency
set ::clock_tree_built 1
set ::input_drivers_free 1
read_sdc constraints/func.sdc
set_clock_latency -source 0 [all_clocks]

# Set the derates aside, because write_timing_model does so and the top applies its own to the model
unset_timing_derate

# Find each clock's source port and the slew at it
set clocks {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set source_name [get_full_name $source]
  set slew [get_property $source slew_min_rise]
  dict set clocks $source_name [list $clock $slew]
  puts [format "Clock %s at port %s: input slew %.1f ps" [get_name $clock] $source_name $slew]
}

# Find the earliest arrival at an output and its launch pin, from one clock and for one output transition.
# The path of least hold slack is the earliest, because without derates every path there has the same required time.
proc earliest {clock port transition} {
  set ends [find_timing_paths -from $clock -to $port -path_delay min_$transition -unconstrained]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  return [list $arrival [get_full_name [get_property $end startpoint]]]
}

# Take each output's load from the constraints
set ports {}
set loads {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set ports $name $port
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  dict set loads $name [sta::capacitance_sta_ui $load]
}
puts "Output loads: [join [lsort -unique -real [lmap load [dict values $loads] {format %.2f $load}]] {, }] fF"

# Compare every output
set names [lsort -dictionary [dict keys $ports]]
puts "Comparing [llength $names] outputs, tolerance $tolerance ps"
set columns {port clock model_rise model_fall earliest_rise earliest_fall difference_rise difference_fall worst
  status launch_rise launch_fall}
set tsv_rows [list [join $columns \t]]
set row_format "%-18s %-8s %10s %10s %13s %13s %9s %9s %8s  %s"
puts [format $row_format port clock "model rise" "model fall" "earliest rise" "earliest fall" "diff rise" \
  "diff fall" worst status]
set compared 0
set constants {}
set far {}
set problems {}
foreach name $names {
  set port [dict get $ports $name]

  # Skip an output that a tie cell drives, once the model also gives it no arc
  if {![dict exists $arcs $name]} {
    set driver ""
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {[string match TIE* $driver]} {
      lappend constants $name
      puts [format $row_format $name - - - - - - - - "constant ($driver)"]
      lappend tsv_rows [join [list $name - - - - - - - - constant - -] \t]
    } else {
      dict set problems $name "no clock arc in the model"
      puts [format $row_format $name - - - - - - - - "FAIL: no clock arc in the model"]
      lappend tsv_rows [join [list $name - - - - - - - - "no clock arc in the model" - -] \t]
    }
    continue
  }

  # Look for arrivals from clocks that the model gives no arc
  set model_clocks [dict get $arcs $name]
  set problem ""
  dict for {source_name clock_data} $clocks {
    if {![dict exists $model_clocks $source_name]
        && [llength [find_timing_paths -from [lindex $clock_data 0] -to $port -path_delay min -unconstrained]] > 0} {
      set problem "arrival from $source_name without a model arc"
    }
  }

  # Evaluate the model at the port's load and the clock's slew, and find the earliest arrival
  set load [dict get $loads $name]
  dict for {source_name tables} $model_clocks {
    set values {}
    foreach key {model earliest difference launch} {
      dict set values ${key}_rise -
      dict set values ${key}_fall -
    }
    set worst ""
    if {![dict exists $clocks $source_name]} {
      set problem "model arc from $source_name, which no clock uses"
    } else {
      lassign [dict get $clocks $source_name] clock slew
      foreach transition {rise fall} {
        set arrival [earliest $clock $port $transition]
        if {[llength $arrival] > 0} {
          dict set values earliest_$transition [format %.1f [lindex $arrival 0]]
          dict set values launch_$transition [lindex $arrival 1]
        }
        if {![dict exists $tables $transition]} {
          continue
        }
        if {[catch {table_value [dict get $tables $transition] $templates $load $slew} model]} {
          set problem "cannot evaluate cell_$transition: $model"
          continue
        }
        dict set values model_$transition [format %.1f $model]
        if {[llength $arrival] == 0} {
          set problem "no $transition arrival from $source_name"
          continue
        }
        set difference [expr {$model - [lindex $arrival 0]}]
        dict set values difference_$transition [format %+.1f $difference]
        if {$worst eq "" || abs($difference) > abs($worst)} {
          set worst $difference
        }
      }
      if {$worst eq "" && $problem eq ""} {
        set problem "no transition to compare"
      }
    }

    # Judge the output
    if {$problem ne ""} {
      set status "FAIL: $problem"
      dict set problems $name $problem
    } elseif {abs($worst) > $tolerance} {
      set status "more than $tolerance ps"
      if {![dict exists $far $name] || abs($worst) > abs([dict get $far $name])} {
        dict set far $name $worst
      }
    } else {
      set status within
    }
    if {$problem eq ""} {
      incr compared
    }
    set worst_text -
    if {$worst ne ""} {
      set worst_text [format %+.1f $worst]
    }
    set figures [dict values [dict remove $values launch_rise launch_fall]]
    puts [format $row_format $name $source_name {*}$figures $worst_text $status]
    lappend tsv_rows [join [list $name $source_name {*}$figures $worst_text $status \
      [dict get $values launch_rise] [dict get $values launch_fall]] \t]
  }
}

# Write the table
file mkdir $checks_dir
set report $checks_dir/model_arrival.tsv
set channel [open $report w]
puts $channel [join $tsv_rows \n]
close $channel
puts "Wrote $report"

# Summarize
set timed [expr {[llength $names] - [llength $constants]}]
if {[llength $constants] > 0} {
  puts "Left out [llength $constants] outputs driven by tie cells, which have no arc in the model: [join $constants {, }]"
}
set worst_name ""
dict for {name difference} $far {
  if {$worst_name eq "" || abs($difference) > abs($worst_difference)} {
    set worst_name $name
    set worst_difference $difference
  }
}
if {[dict size $problems] > 0} {
  if {$worst_name ne ""} {
    puts [format "FAIL: %d of %d outputs more than %d ps from the earliest arrival (worst %s %+.1f ps)" \
      [dict size $far] $timed $tolerance $worst_name $worst_difference]
  }
  stop [format "%d of %d outputs not compared (%s: %s)" [dict size $problems] $timed {*}[lrange $problems 0 1]]
}
if {$worst_name ne ""} {
  stop [format "%d of %d outputs more than %d ps from the earliest arrival (worst %s %+.1f ps)" \
    [dict size $far] $timed $tolerance $worst_name $worst_difference]
}
puts "MODEL ARRIVAL PASSED: $compared outputs within $tolerance ps"
