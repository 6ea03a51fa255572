# Placed cells against the planned size

set planned [expr {[info exists ::env(PLANNED_CELLS)] ? $::env(PLANNED_CELLS) : 57000}]
set tolerance 0.25

proc stop {message} {
  puts "PLACED CELLS FAILED: $message"
  exit 1
}

# Read the database
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  stop "no database [expr {[info exists ::env(DB)] ? $::env(DB) : {(set DB)}}]"
}
puts "Reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]

# Cell classes in table order, each with the flow stages that add its cells
set classes {
  logic      {logic cells}                {synthesis, with clock gates and inverters}
  flops      {flops}                      {synthesis, as scan flops from the floorplan}
  synthesis  {synthesis buffers}          {synthesis, removed in global placement}
  ports      {port buffers}               {global placement (buffer_ports, own output chains)}
  placement  {placement repair buffers}   {timing-driven global placement}
  repair     {repair buffers and clones}  {resize, CTS, global route and ECO repair}
  clock      {clock tree cells}           {CTS and clock balancing in global route}
  hold       {hold buffers}               {hold repair in CTS, global route and ECO}
  ties       {tie cells}                  {synthesis, one per load from CTS}
  other      {other}                      {not known}
}

# Sort a placed cell into its class by master and by the name that the adding command gives it.
# Synthesis names are Yosys names (_123_) or carry the RTL hierarchy, so a cell that a later command
# added under a name not listed here lands in other rather than among the synthesis classes.
proc cell_class {name master} {
  set type [$master getType]
  set cell [$master getName]
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} {
    return ties
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(input|output)[0-9]+$|^port_path_} $name]} {
    return ports
  }
  if {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_|macro_clock|cfg_clk_delay_|clock_balance_)|_clkbuf$} $name]} {
    return clock
  }
  if {[regexp {^place[0-9]+$} $name]} {
    return placement
  }
  if {[regexp {^(wire|load_slew|fanout|max_cap|rebuffer|split|clone|buffer)[0-9]+$|^eco_setup_buffer_} $name]} {
    return repair
  }
  if {![regexp {^_[0-9]+_$|[.$\\]} $name]} {
    return other
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    return flops
  }
  if {[regexp {^(BUF|HB)} $cell]} {
    return synthesis
  }
  return logic
}

# Count the placed cells by class, with macros, taps, fill and decap aside
puts "Sorting the cells by class"
set cells 0
set macros 0
set taps 0
set fill 0
set unplaced 0
set other_blocks {}
set other_examples {}
foreach {class label stage} $classes {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    if {![string match fakeram7_* [$master getName]]} {
      lappend other_blocks "[$inst getName] ([$master getName])"
    }
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]} {
    incr fill
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  set class [cell_class [$inst getName] $master]
  dict incr counts $class
  if {$class eq "other" && [llength $other_examples] < 5} {
    lappend other_examples "[$inst getName] ([$master getName])"
  }
}
puts "Macros $macros, tap cells $taps, fill and decap cells $fill"
if {$unplaced > 0} {
  stop "$unplaced cells are not placed"
}

# Print the classes as a table that a run record can take as it is
set rule "[string repeat = 26]  [string repeat = 6]  [string repeat = 44]"
puts ""
puts $rule
puts [format "%-26s  %6s  %s" Class Cells {Added by}]
puts $rule
set sum 0
foreach {class label stage} $classes {
  set count [dict get $counts $class]
  incr sum $count
  puts [format "%-26s  %6d  %s" $label $count $stage]
}
puts [format "%-26s  %6d" total $sum]
puts $rule
puts ""
if {[dict get $counts other] > 0} {
  puts "Cells in other, first [llength $other_examples]: [join $other_examples {, }]"
}

# Confirm a single level. With the kit's SRAMs as the only macros, sign-off's flat timing covers every path.
if {[llength $other_blocks]} {
  stop "hardened blocks [join $other_blocks {, }] need flat timing across the levels"
}
puts "One level: the $macros macros are kit SRAMs, so sign-off times the whole block flat"

# Check the count against the planned size
set low [expr {round($planned * (1 - $tolerance))}]
set high [expr {round($planned * (1 + $tolerance))}]
set figure [format "placed cells %d, %+.1f%% against the planned %d (allowed %d to %d)" \
  $cells [expr {100.0 * ($cells - $planned) / $planned}] $planned $low $high]
if {$cells < $low || $cells > $high} {
  stop $figure
}
puts "PLACED CELLS PASSED: $figure"
