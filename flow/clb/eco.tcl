# Inula-CLB timing round on the routed block, both modes at both corners

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/eco.tcl

set ::clock_tree_built 1
open_stage 5_2_route
read_constraints {func shift}
set_wire_parasitics
set_dont_use $kit_dont_use

eco_begin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10 -verbose
eco_end

estimate_parasitics -global_routing
report_stage 5_3_eco
save_stage 5_3_eco
