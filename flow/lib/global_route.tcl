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

# Every clock net is routed again on the settled map, because the overflow passes leave a
# net they moved as long as they made it (a transmit leaf net kept 3.2 times its pins' span).
# The incremental router takes only nets whose pins moved, so each clock driver comes off its
# net in one pass and goes back in the next.
set clock_drivers {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_drivers [list $iterm $net]
            break
        }
    }
}
global_route -start_incremental
foreach driver $clock_drivers {
    [lindex $driver 0] disconnect
}
global_route -end_incremental
global_route -start_incremental
foreach driver $clock_drivers {
    lassign $driver iterm net
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $out/5_1_congestion_clock.rpt -verbose
puts "global route: [llength $clock_drivers] clock nets routed again"

set parasitics_source -global_routing
global_route -start_incremental
repair_block 5_1_global_route
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt

write_guides $out/5_1_route.guide
save_stage 5_1_global_route
