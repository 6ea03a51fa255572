# Detailed routing

source flow/open.tcl
open_stage 8_route_global
set drc_report $build_dir/9_route_detail.drc.rpt

# Count the violations in a router report
proc drc_count {report} {
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

flow_hook route_detail_start

# Route on the signal layers that open_stage set
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1
puts "Routing violations: [drc_count $drc_report]"

# Repair antennas and route again
if {[check_antennas -report_file $build_dir/9_route_detail.antenna.rpt] > 0} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1
  check_antennas -report_file $build_dir/9_route_detail.antenna.rpt
  puts "Routing violations after antenna repair: [drc_count $drc_report]"
}

report_design_area
flow_hook route_detail
write_db $build_dir/9_route_detail.odb
