# Clock branch report

# Return the clock gate or port above a clock pin, and the number of tree cells between
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set levels 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list "port [$bterm getName]" $levels]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "undriven" $levels]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list "gate [$inst getName]" $levels]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list "cell [$inst getName]" $levels]
    }
    incr levels
    set net [[$inst findITerm A] getNet]
  }
  return [list "undriven" $levels]
}

# Map each branch to its sink pins and depths
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
      set kind "SRAM clocks"
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set iterm [$inst findITerm CLK]
      set kind ""
    } elseif {[string match ICG* $name]} {
      set iterm [$inst findITerm CLK]
      set kind "clock gate pins"
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [clock_branch $iterm] root levels
    if {$kind eq ""} {
      set kind [expr {$root eq "port clk" ? "clk trunk" : ($root eq "port cfg_clk" ? "cfg_clk" : $root)}]
    }
    dict lappend branches $kind [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $levels]
  }
  return $branches
}

# Write and return each branch's insertion delay at SS and FF, sinks, depth and gate distance. This needs
# latency_range from flow/stage_report.tcl and a timed design with propagated clocks.
proc report_clock_branches {file} {
  set lines {}
  lappend lines [format "%-40s %6s %6s %8s %8s %8s %8s %8s %8s %8s" branch sinks depth \
    ss_min ss_mean ss_max ff_min ff_mean ff_max clk_from_um]
  set branches [clock_branches]
  foreach kind [lsort [dict keys $branches]] {
    set entries [dict get $branches $kind]
    set pins [lmap entry $entries {lindex $entry 0}]
    set depths [lsort -integer -unique [lmap entry $entries {lindex $entry 1}]]
    set clock [expr {$kind eq "cfg_clk" ? "cfg_clk" : "clk"}]
    set figures {}
    foreach corner {ss ff} {
      lappend figures {*}[latency_range $clock $pins $corner]
    }
    set distance "-"
    if {[string match "gate *" $kind]} {
      set gate [[ord::get_db_block] findInst [string range $kind 5 end]]
      set input [[$gate findITerm CLK] getNet]
      set driver [$input getFirstOutput]
      if {$driver eq "NULL"} {
        set distance "port"
      } else {
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [$gate getLocation] x1 y1
        set distance [format "%.1f" [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
      }
    }
    lappend lines [format "%-40s %6d %6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8s" $kind [llength $pins] \
      [join [list [lindex $depths 0] [lindex $depths end]] -] {*}$figures $distance]
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  return $lines
}
