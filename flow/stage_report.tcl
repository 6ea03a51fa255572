# Stage reports after the clock tree

# Return the worst slack of the paths from some registers to others at one corner, or "none"
proc path_slack {corner path_delay args} {
  set paths [find_timing_paths {*}$args -path_delay $path_delay -corner $corner]
  if {[llength $paths] == 0} {
    return none
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Return the least, mean and greatest latency of a clock at some register clock pins at one corner, in ps, taking
# each pin's latency as the mean of the early and late arrival of the rising edge, source latency included
proc latency_range {clock pins corner} {
  worst_slack -max
  set latencies {}
  foreach pin $pins {
    set times {}
    foreach side {min max} {
      set vertex [lindex [$pin vertices] 0]
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      lappend latencies [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
    }
  }
  if {[llength $latencies] == 0} {
    error "$clock reaches none of the [llength $pins] pins at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [list [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
}

proc mean_latency {clock pins corner} {
  return [lindex [latency_range $clock $pins $corner] 1]
}

# Report a stage's cells, slack, loops and clocks
proc report_stage {stage} {
  global build_dir max_slvt_share
  set block [ord::get_db_block]
  set report $build_dir/$stage.timing.rpt

  # Count cells as the size check does
  set cells 0
  set logic 0
  set slvt 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
    if {![regexp {^(BUF|HB|TIE)} $name]} {
      incr logic
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]

  # Time the functional mode, with the test inputs at 0 where the flow leaves them free
  set test_inputs [get_ports {scan_en test_mode}]
  set free [expr {[info exists ::test_inputs_free] && $::test_inputs_free}]
  if {$free} {
    set_case_analysis 0 $test_inputs
  }

  # Summarize setup at SS and hold at FF
  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "cells %d, logic cells %d, buffers %d, cell area %.0f um2, utilization %.1f%%, SLVT %.1f%%" \
    $cells $logic $buffers $cell_area $utilization $slvt_share]
  lappend lines [format "setup WNS at SS %.1f ps, TNS %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
  lappend lines [format "setup WNS at FF %.1f ps" [worst_slack -max -corner ff]]
  lappend lines [format "hold WNS at FF %.1f ps, TNS %.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
  lappend lines [format "hold WNS at SS %.1f ps" [worst_slack -min -corner ss]]

  # Time both one-cycle loops
  set entry [get_cells -quiet {u_cdf_update.entry_data*}]
  set context [get_cells -quiet {u_context_unit.above_part* u_context_unit.above_mode* u_context_unit.left_part* u_context_unit.left_mode*}]
  set query [get_cells -quiet {u_query_unit.*}]
  foreach corner {ss ff} {
    foreach path_delay {max min} {
      set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
      lappend lines "adaptation loop $check $corner: [path_slack $corner $path_delay -from $entry -to $entry] ps"
      lappend lines "commit to context $check $corner: [path_slack $corner $path_delay -to $context] ps"
      lappend lines "context to query $check $corner: [path_slack $corner $path_delay -from $context -to $query] ps"
    }
  }

  # Report clock latency and skew
  foreach clock {clk cfg_clk} {
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"]
    foreach corner {ss ff} {
      lassign [latency_range $clock $pins $corner] least mean greatest
      lappend lines [format "%s latency at %s over %d flops: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
        $clock $corner [llength $pins] $mean $least $greatest [expr {$greatest - $least}]]
    }
  }

  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel

  # Append the clocks and the worst paths
  tee -append -file $report {report_clock_skew -setup}
  tee -append -file $report {report_clock_skew -hold}
  tee -append -file $report {report_clock_latency}
  tee -append -file $report {report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end}
  tee -append -file $report {report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1}
  tee -append -file $report {report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end}
  tee -append -file $report {report_checks -path_delay min -corner ff -group_path_count 3 -digits 1}
  tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  # Add hold with the test inputs free, which covers the shift paths
  if {$free} {
    unset_case_analysis $test_inputs
    set line [format "hold WNS at FF with the test inputs free %.1f ps, TNS %.1f ps" \
      [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
    lappend lines $line
    set channel [open $report a]
    puts $channel $line
    close $channel
  }
  puts [join $lines "\n"]
  if {$slvt > $max_slvt_share * $cells} {
    puts [format "Warning: SLVT cells are %.1f%% of the cells, more than %.0f%%" $slvt_share [expr {100 * $max_slvt_share}]]
  }
}
