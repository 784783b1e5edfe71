# Fill and the final views

source $::env(FLOW_LIB)/common.tcl

open_stage 5_4_swap

filler_placement $kit_fill_cells
global_connect
check_placement -verbose
require_supplies 6_final
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
