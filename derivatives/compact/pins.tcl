# Release 2.1: place every signal pin where release 1.1 has it.
#
# Sourced by flow/floorplan.tcl in place of place_pins (pin_script in derivatives/compact/settings.tcl). It reads the
# committed abstract of release 1.1 (views_eco1/rate_estimator.lef, written from 1.1's final database) and gives each
# signal port of the design one pin with the same layer and rectangle, fixed, so that placement follows the pins and
# no later step moves them. It stops when a signal port has no pin in the abstract, when the abstract has a signal pin
# that the design lacks, or when a pin has other than one rectangle on one layer. Supply pins are not read here: the
# grid of 1.1 (flow/power.tcl, M9) gives them.

set pin_abstract views_eco1/rate_estimator.lef

# Read the signal pins of the abstract: name -> {layer x1 y1 x2 y2}
proc abstract_pins {path} {
  set channel [open $path r]
  set pins {}
  set name ""
  set use ""
  set layer ""
  set shapes {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^PIN (\S+)$} $line -> found]} {
      set name $found
      set use ""
      set shapes {}
    } elseif {$name ne "" && [regexp {^USE (\S+) ;$} $line -> found]} {
      set use $found
    } elseif {$name ne "" && [regexp {^LAYER (\S+) ;$} $line -> found]} {
      set layer $found
    } elseif {$name ne "" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && $line eq "END $name"} {
      if {$use eq "SIGNAL" || $use eq "CLOCK"} {
        if {[llength $shapes] != 1} {
          error "PINS FAILED: $path gives pin $name [llength $shapes] rectangles, expected one"
        }
        dict set pins $name [lindex $shapes 0]
      }
      set name ""
    }
  }
  close $channel
  return $pins
}

set pins [abstract_pins $pin_abstract]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    error "PINS FAILED: port $name has no pin in $pin_abstract"
  }
  lassign [dict get $pins $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "PINS FAILED: pin $name is on $layer_name, which the technology lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  dict unset pins $name
  incr placed
}
if {[dict size $pins] > 0} {
  error "PINS FAILED: $pin_abstract has [dict size $pins] signal pins that the design lacks: [dict keys $pins]"
}
puts "Pins placed from $pin_abstract: $placed"
