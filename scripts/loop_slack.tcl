# Slack of the one-cycle loops

source flow/open.tcl
set_thread_count 3
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
file mkdir $checks_dir
set failures 0

proc stop {message} {
  puts "LOOP SLACK FAILED: $message"
  exit 1
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the database
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  stop "no database [expr {[info exists ::env(DB)] ? $::env(DB) : {(set DB)}}]"
}
set db $::env(DB)
set stage [file rootname [file tail $db]]
puts "Reading $db"
read_db $db
set block [ord::get_db_block]

# Propagate the clocks once the tree is built, which shows as buffers on the clk port's net
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|HB|INV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Take the parasitics from SPEF. An unrouted database gets the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    stop "no parasitics $::env(SPEF)"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
  }
  set parasitics $::env(SPEF)
} elseif {$routed} {
  stop "the database is routed: give its parasitics in SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Parasitics: $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Find the loop registers by the names that flow/report.tcl uses
proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      stop "no cell matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

set entry [registers {u_cdf_update.entry_data*}]
set working [registers {u_cdf_work_lo.u_ram u_cdf_work_hi.u_ram}]
set commit_port [registers {u_commit_unit.port_valid* u_commit_unit.port_data*}]
set context [registers {u_context_unit.above_part* u_context_unit.above_mode* u_context_unit.left_part* u_context_unit.left_mode*}]
set query {}
foreach cell [all_registers -cells] {
  if {[string match u_query_unit.* [get_full_name $cell]]} {
    lappend query $cell
  }
}
if {[llength $query] == 0} {
  stop "no register in u_query_unit"
}
puts "Registers: entry [llength $entry], working macros [llength $working], commit port [llength $commit_port], context [llength $context], query [llength $query]"

# Segments of both loops. The adaptation loop closes through the entry register, and the context write-through runs
# from the commit port register through the context flops to the query registers.
set segments [list \
  "adaptation loop" "entry to entry" [list -from $entry -to $entry] \
  "adaptation loop" "working macros to entry" [list -from $working -to $entry] \
  "context write-through" "commit to context" [list -from $commit_port -to $context] \
  "context write-through" "context to query" [list -from $context -to $query]]

proc worst {corner delay through} {
  set paths [find_timing_paths {*}$through -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Time every segment for setup and hold at both corners
set report $checks_dir/loops_$stage.txt
set channel [open $report w]
puts $channel "Loop slack on $db, parasitics $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $channel ""
set header [format "%-22s %-24s %9s %9s %9s %9s" loop segment "setup SS" "hold SS" "setup FF" "hold FF"]
puts $channel $header
puts $header
set loop_worst {}
foreach {loop segment through} $segments {
  set figures {}
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      set slack [worst $corner $delay $through]
      if {$slack eq ""} {
        fail "$loop, $segment: no $check path at [string toupper $corner]"
        lappend figures "-"
        continue
      }
      lappend figures [format "%.1f" $slack]
      set key "$check [string toupper $corner]"
      if {![dict exists $loop_worst $loop $key] || $slack < [dict get $loop_worst $loop $key]} {
        dict set loop_worst $loop $key $slack
      }
    }
  }
  set line [format "%-22s %-24s %9s %9s %9s %9s" $loop $segment {*}$figures]
  puts $channel $line
  puts $line
}

# Summarize each loop, which closes only with no negative slack
puts $channel ""
foreach loop [dict keys $loop_worst] {
  set parts {}
  dict for {key slack} [dict get $loop_worst $loop] {
    lappend parts [format "%s %.1f ps" $key $slack]
    if {$slack < 0} {
      fail [format "%s: %s slack %.1f ps" $loop $key $slack]
    }
  }
  set line "$loop worst: [join $parts {, }]"
  puts $channel $line
  puts $line
}
close $channel
puts "Wrote $report"

if {$failures > 0} {
  stop "$failures problems"
}
puts "LOOP SLACK PASSED"
