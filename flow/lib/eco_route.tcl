# Global and detailed route of the scratch copy, in which only the ECO's nets are left

source $::env(FLOW_LIB)/common.tcl

read_db $::env(ECO_SCRATCH_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# A failed route is kept under another name, so that make never takes it for the result
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    write_db [file rootname $::env(ECO_ROUTED_DB)]_failed.odb
    error "ECO route left $violations violations, see $out/eco_route_drc.rpt"
}
write_db $::env(ECO_ROUTED_DB)
