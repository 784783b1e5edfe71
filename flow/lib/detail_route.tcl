# Detailed route

source $::env(FLOW_LIB)/common.tcl

open_stage 5_1_global_route
if {![grt::have_routes]} {
    error "5_1_global_route.odb holds no global routes"
}

detailed_route -output_drc $out/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "detailed route left $violations violations, see $out/5_2_route_drc.rpt"
}
save_stage 5_2_route
