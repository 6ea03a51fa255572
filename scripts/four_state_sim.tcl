#!/usr/bin/env tclsh
# Four-state simulation after reset

package require json
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
file mkdir $checks_dir

proc stop {message} {
  puts "FOUR STATE FAILED: $message"
  exit 1
}

# Collect the RTL, the macro models and the clock gate cell
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
if {![file exists $design_file]} {
  stop "no design file $design_file"
}
set design [json::json2dict [read [open $design_file]]]
set sources {}
foreach file [dict get $design files] {
  if {![file exists $file]} {
    stop "no source $file"
  }
  lappend sources $file
}
foreach name [dict get $design macros] {
  if {![file exists tb/models/$name.sv]} {
    stop "no model tb/models/$name.sv"
  }
  lappend sources tb/models/$name.sv
}
set cell_models [expr {[info exists ::env(CELL_MODELS)] ? $::env(CELL_MODELS) : "$checks_dir/cells"}]
set cells [glob -nocomplain $cell_models/L_*SEQ*.v]
if {[llength $cells] != 1} {
  stop "no LVT sequential cell models in $cell_models"
}
lappend sources {*}$cells tb/four_state_tb.sv
puts "Compiling [llength [dict get $design files]] RTL files of $design_file in Icarus"

# Build the driver. Icarus names any construct that it cannot read.
set image $checks_dir/four_state.vvp
file delete $image
if {[catch {exec iverilog -g2012 -o $image -s four_state_tb {*}$sources 2>@1} message]} {
  puts $message
  stop "Icarus cannot read the RTL"
}

# Run, and pass only on the driver's verdict
set time_limit [expr {[info exists ::env(SIMULATION_LIMIT)] ? $::env(SIMULATION_LIMIT) : 600}]
puts "Simulating, with a limit of $time_limit s"
set channel [open "| timeout $time_limit vvp -n $image 2>@1" r]
set verdict ""
while {[gets $channel line] >= 0} {
  puts $line
  if {[regexp {^FOUR STATE (PASSED|FAILED)} $line]} {
    set verdict $line
  }
}
if {[catch {close $channel} message]} {
  stop "the simulation ended abnormally or ran out of time: $message"
}
if {![string match "FOUR STATE PASSED*" $verdict]} {
  stop [expr {$verdict eq "" ? "the driver gave no verdict" : "the driver found a fault"}]
}
