# Flow checks on a placed database

source flow/open.tcl
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
open_stage $stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Make any pattern in the constraints' queries that matches nothing an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [all_COMMAND -quiet {*}$options $pattern]] == 0} {
          error "COMMAND $pattern matches nothing"
        }
      }
    }
    return [all_COMMAND {*}$args]
  }]
}

# Read the mode's constraints
puts "Reading constraints/$mode.sdc on $stage"
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  fail "constraints/$mode.sdc: $message"
}

# Look for unconstrained endpoints, unclocked registers and ports without delays. OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, so in shift mode the gated registers look unclocked. Their endpoints are
# judged in functional mode here and in every mode by sign-off.
set endpoints [expr {$mode eq "func"}]
foreach problem [sta::check_timing_cmd 1 1 1 $endpoints $endpoints 1 1] {
  fail "[lindex $problem 0] [lrange $problem 1 5]"
}

# Check each macro's placement
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"
if {[llength $macros] != 9} {
  fail "expected nine macros, found [llength $macros]"
}

# Check that every supply pin is on its supply net, and that each net is one piece
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
puts "Supply pins checked: $supply_pins"

# The cells are not yet on rows after global placement, so check the grid's own shapes
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

# Give the verdict
if {$failures > 0} {
  puts "CHECK FLOW FAILED: $failures problems"
  exit 1
}
puts "CHECK FLOW PASSED"
