# Timing report after placement

source flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place_detail"}]
open_stage $stage
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set report $build_dir/$stage.timing.rpt

# Return the worst slack of the paths from some registers to others, or "none"
proc path_slack {corner args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner $corner]
  if {[llength $paths] == 0} {
    return none
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Summarize setup at SS and hold at FF
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]

# Time both one-cycle loops
set entry [get_cells -quiet {u_cdf_update.entry_data*}]
set context [get_cells -quiet {u_context_unit.above_part* u_context_unit.above_mode* u_context_unit.left_part* u_context_unit.left_mode*}]
set query [get_cells -quiet {u_query_unit.*}]
set loops {}
foreach corner {ss ff} {
  if {[llength $entry]} {
    dict set loops "adaptation loop $corner" [path_slack $corner -from $entry -to $entry]
  }
  if {[llength $context] && [llength $query]} {
    dict set loops "commit to context $corner" [path_slack $corner -to $context]
    dict set loops "context to query $corner" [path_slack $corner -from $context -to $query]
  }
}

# Count cells and the SLVT share as the size check does
set logic 0
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![regexp {^(BUF|HB|TIE|TAPCELL)} $name]} {
    incr logic
  }
}

# Write the summary
set channel [open $report w]
puts $channel "stage $stage"
puts $channel [format "cells %d, logic cells %d, cell area %.0f um2, SLVT %.1f%%" $cells $logic $cell_area [expr {100.0 * $slvt / $cells}]]
puts $channel [format "setup WNS at SS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $channel [format "hold WNS at FF %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
dict for {name slack} $loops {
  puts $channel "$name: $slack ps"
}
close $channel
exec cat $report >@ stdout

# Write the worst paths
tee -append -file $report {report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end}
tee -append -file $report {report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end}
tee -append -file $report {report_checks -path_delay min -corner ff -group_path_count 3 -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}
