# Detailed routing of an ECO

# Route in detail, and route again where the router stops on a pin without an access point (DRT-1231). The router
# keeps the wires of untouched nets, and the wire of a net that was not changed can leave a neighbouring pin of a new
# cell no access (r18: u_cost_accumulator.g_entry[2].g_angle[3].angle[3] SE, on the scan enable tree). Destroying the
# wires on that pin's instance lets the router connect it afresh.
proc route_eco {drc_report} {
  global detail_route_iterations
  set block [ord::get_db_block]
  set command [list detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set output ""
    if {![catch {tee -variable output $command} message]} {
      set channel [open $drc_report r]
      puts "Routing violations: [regexp -all -line {^\s*violation type:} [read $channel]]"
      close $channel
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }

    # Free every net on the instances whose pins had no access point
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0} {
      error "detailed routing stopped with DRT-1231, and its log names no pin"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          puts "Attempt $attempt: wires of [$net getName] destroyed, because $pin had no access point"
        }
      }
    }
  }
  error "detailed routing still stops on pins without access points after [expr {$attempt - 1}] attempts"
}
