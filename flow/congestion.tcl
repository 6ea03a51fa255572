# Global-route congestion of the placed design

source flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place_detail"}]
open_stage $stage
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Route and report congestion
global_route -allow_congestion -congestion_report_file $build_dir/$stage.congestion.rpt -verbose
