# Global route, then repair on its parasitics

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/repair.tcl

set ::clock_tree_built 1
open_stage 4_cts
read_constraints {func shift}
set_wire_parasitics
set_dont_use $kit_dont_use
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment

# No overflow is accepted: global_route stops with an error while any remains
pin_access
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

set parasitics_source -global_routing
global_route -start_incremental
repair_block 5_1_global_route
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt

write_guides $out/5_1_route.guide
save_stage 5_1_global_route
