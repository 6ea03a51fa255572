# Rerouting after an ECO

# Destroy the wires of every net whose pins changed or moved, and of the other signal nets on the cells that such a
# net reaches. The router keeps the wires of untouched nets, and those can leave a pin of the same cell with no
# access point (r18: DRT-1231 on the SE pin of u_cost_accumulator.g_entry[2].g_angle[3].angle[3], whose scan enable
# net was changed while its other nets kept their wires). Clock nets keep their wires unless they changed, because
# the timing repair counted on them. Cells named in the stage's access file, written by an attempt that stopped on
# DRT-1231, have every net freed. Return the count of nets freed.
proc destroy_changed_wires {pins_before pins_after access_file} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set id [$net getId]
    if {[dict exists $pins_before $id] && [dict get $pins_before $id] eq [dict get $pins_after $id]} {
      continue
    }
    dict set nets $id $net
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  set changed [dict size $nets]
  set stuck {}
  if {[file exists $access_file]} {
    set channel [open $access_file r]
    foreach name [split [string trim [read $channel]] "\n"] {
      dict set cells $name 1
      dict set stuck $name 1
    }
    close $channel
  }
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && ![dict exists $stuck $name]} {
        continue
      }
      dict set nets [$net getId] $net
    }
  }
  # A derivative's hook may free more nets: it reads and may extend ::eco_free_cells and ::eco_free_nets
  set ::eco_free_cells $cells
  set ::eco_free_nets $nets
  flow_hook eco_free
  set nets $::eco_free_nets
  set destroyed 0
  dict for {id net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Wires destroyed: $destroyed nets, $changed of them changed, on [dict size $cells] cells"
  return $destroyed
}

# Route in detail. On DRT-1231 add the cells of the pins without access to the access file and stop, because a
# second detailed_route in the same session starts from the first one's partial state (r18: 1,078 shorts left).
proc route_eco {drc_report access_file} {
  global detail_route_iterations
  flow_hook route_eco
  set command [list detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1]
  set output ""
  if {[catch {tee -variable output $command} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    set channel [open $access_file a]
    foreach {line pin} $pins {
      puts $channel [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $channel
    error "DRT-1231 on [join [lmap {line pin} $pins {set pin}] {, }]: the cells are added to $access_file for the next attempt"
  }
  set channel [open $drc_report r]
  puts "Routing violations: [regexp -all -line {^\s*violation type:} [read $channel]]"
  close $channel
}
